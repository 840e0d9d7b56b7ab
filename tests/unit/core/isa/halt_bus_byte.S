/* ============================================================================
 * halt_bus_byte.S
 * Halt on a byte access to the bus window
 * ============================================================================ */
#include "checks.h"

    START
    EXPECT_HALT 6, trap_here
    li      a0, TEST_RAM_BASE
trap_here:
    lb      a1, 0(a0)
    li      s11, 1
    j       fail
    FINISH
