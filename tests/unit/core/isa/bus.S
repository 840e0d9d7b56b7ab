/* ============================================================================
 * bus.S
 * Register bus loads and stores, error responses and the sticky flag
 * ============================================================================ */
#include "checks.h"

#define LOCAL_ERROR   0xF0000000
#define LOCAL_ADDRESS 0xF0000004

    START

    /* Write then read back through the bus */
    li      s0, TEST_RAM_BASE
    li      a0, 0xa5a55a5a
    sw      a0, 0(s0)
    li      a0, 0x01020304
    sw      a0, 4(s0)
    lw      a1, 0(s0)
    CHECK   1, a1, 0xa5a55a5a
    lw      a1, 4(s0)
    CHECK   2, a1, 0x01020304

    /* Result used by the next instruction */
    lw      a1, 4(s0)
    addi    a2, a1, 1
    CHECK   3, a2, 0x01020305

    /* Several accesses in a row */
    li      s1, 16
    mv      s2, s0
1:  sw      s1, 8(s2)
    addi    s2, s2, 4
    addi    s1, s1, -1
    bnez    s1, 1b
    lw      a1, 8(s0)
    CHECK   4, a1, 16
    lw      a1, 68(s0)
    CHECK   5, a1, 1

    /* No error so far */
    li      s3, LOCAL_ERROR
    lw      a1, 0(s3)
    CHECK   6, a1, 0

    /* A failed read returns zero and sets the flag with its address */
    li      s4, TEST_ERROR_BASE
    li      a1, 0x777
    lw      a1, 0x10(s4)
    CHECK   7, a1, 0
    lw      a1, 0(s3)
    CHECK   8, a1, 1
    lw      a1, 4(s3)
    CHECK   9, a1, TEST_ERROR_BASE + 0x10

    /* Later errors keep the first address, good accesses keep the flag */
    sw      a0, 0x20(s4)
    lw      a1, 0(s0)
    lw      a1, 4(s3)
    CHECK  10, a1, TEST_ERROR_BASE + 0x10
    lw      a1, 0(s3)
    CHECK  11, a1, 1

    /* Writing one clears the flag, and the next error is recorded */
    li      a2, 1
    sw      a2, 0(s3)
    lw      a1, 0(s3)
    CHECK  12, a1, 0
    sw      a0, 0x24(s4)
    lw      a1, 0(s3)
    CHECK  13, a1, 1
    lw      a1, 4(s3)
    CHECK  14, a1, TEST_ERROR_BASE + 0x24
    sw      a2, 0(s3)

    /* Writing zero leaves the flag */
    sw      a0, 0x28(s4)
    sw      zero, 0(s3)
    lw      a1, 0(s3)
    CHECK  15, a1, 1
    sw      a2, 0(s3)

    j       pass
    FINISH
