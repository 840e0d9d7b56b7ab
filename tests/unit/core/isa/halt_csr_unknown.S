/* ============================================================================
 * halt_csr_unknown.S
 * Halt on a read of a counter that is not implemented
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 3, trap_here
    rdcycle a0
trap_here:
    csrr    a0, mstatus
    li      s11, 1
    j       fail
    FINISH
