/* ============================================================================
 * halt_ecall.S
 * Halt on an environment call
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 2, trap_here
trap_here:
    ecall
    li      s11, 1
    j       fail
    FINISH
