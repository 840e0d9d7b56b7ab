/* ============================================================================
 * halt_csr_write.S
 * Halt on a write to a read-only counter
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 3, trap_here
trap_here:
    csrw    cycle, zero
    li      s11, 1
    j       fail
    FINISH
