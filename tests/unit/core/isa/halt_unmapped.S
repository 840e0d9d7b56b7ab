/* ============================================================================
 * halt_unmapped.S
 * Halt on a load outside the memory map
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 6, trap_here
    li      a0, 0x20000000
trap_here:
    lw      a1, 0(a0)
    li      s11, 1
    j       fail
    FINISH
