/* ============================================================================
 * halt_illegal.S
 * Halt on an all-zero instruction word
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 3, trap_here
    nop
trap_here:
    .word   0x00000000
    li      s11, 1
    j       fail
    FINISH
