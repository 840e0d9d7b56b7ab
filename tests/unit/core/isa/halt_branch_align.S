/* ============================================================================
 * halt_branch_align.S
 * Halt on a taken branch to a half-word offset
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 4, trap_here
    /* Not taken, so no halt */
    .word   0x00001363
    nop
    nop
trap_here:
    .word   0x00000363
    nop
    nop
    li      s11, 1
    j       fail
    FINISH
