/* ============================================================================
 * halt_store_align.S
 * Halt on a misaligned half store
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 5, trap_here
    li      a0, 0x00010001
trap_here:
    sh      a1, 0(a0)
    li      s11, 1
    j       fail
    FINISH
