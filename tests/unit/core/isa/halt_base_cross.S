/* ============================================================================
 * halt_base_cross.S
 * Halt on an offset that carries the address across bit 31
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 6, trap_here
    li      a0, 0x7ffffffc
trap_here:
    lw      a1, 8(a0)
    li      s11, 1
    j       fail
    FINISH
