/* ============================================================================
 * halt_jal_align.S
 * Halt on a JAL to a half-word offset
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 4, trap_here
trap_here:
    .word   0x0060006f
    nop
    nop
    li      s11, 1
    j       fail
    FINISH
