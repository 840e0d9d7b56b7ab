/* ============================================================================
 * halt_load_align.S
 * Halt on a misaligned word load
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 5, trap_here
    li      a0, 0x00010002
trap_here:
    lw      a1, 0(a0)
    li      s11, 1
    j       fail
    FINISH
