/* ============================================================================
 * halt_jump_align.S
 * Halt on a jump to a half-word address
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 4, trap_here
    la      a0, target
trap_here:
    jalr    ra, 2(a0)
target:
    nop
    nop
    li      s11, 1
    j       fail
    FINISH
