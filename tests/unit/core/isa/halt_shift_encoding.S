/* ============================================================================
 * halt_shift_encoding.S
 * Halt on shift immediates with a reserved upper field
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 3, trap_here
    srai    a0, a0, 3
trap_here:
    .word   0x40151513
    li      s11, 1
    j       fail
    FINISH
