/* ============================================================================
 * halt_shift_right_encoding.S
 * Halt on a right shift immediate with a reserved field
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 3, trap_here
trap_here:
    .word   0x02155513
    li      s11, 1
    j       fail
    FINISH
