/* ============================================================================
 * muldiv.S
 * Multiplication and division, with the corner cases
 * ============================================================================ */
#include "checks.h"

    START

    /* Products */
    CHECK_RR  1, mul,    0x00000000, 0x00000000, 0x12345678
    CHECK_RR  2, mul,    0x0000002a, 0x00000006, 0x00000007
    CHECK_RR  3, mul,    0xfffffff9, 0xffffffff, 0x00000007
    CHECK_RR  4, mul,    0x00000001, 0xffffffff, 0xffffffff
    CHECK_RR  5, mul,    0x00000000, 0x80000000, 0x00000002
    CHECK_RR  6, mul,    0x242d2080, 0x12345678, 0x9abcdef0
    CHECK_RR  7, mulh,   0xf8cc93d6, 0x12345678, 0x9abcdef0
    CHECK_RR  8, mulhsu, 0x0b00ea4e, 0x12345678, 0x9abcdef0
    CHECK_RR  9, mulhu,  0x0b00ea4e, 0x12345678, 0x9abcdef0
    CHECK_RR 10, mulh,   0x40000000, 0x80000000, 0x80000000
    CHECK_RR 11, mulhsu, 0xc0000000, 0x80000000, 0x80000000
    CHECK_RR 12, mulhu,  0x40000000, 0x80000000, 0x80000000
    CHECK_RR 13, mulhu,  0x00000000, 0xffffffff, 0x00000001
    CHECK_RR 14, mulh,   0xffffffff, 0xffffffff, 0x00000001
    CHECK_RR 15, mulhsu, 0xffffffff, 0xffffffff, 0xffffffff
    CHECK_RR 16, mulhu,  0xfffffffe, 0xffffffff, 0xffffffff
    CHECK_RR 17, mulh,   0x3fffffff, 0x7fffffff, 0x7fffffff
    CHECK_RR 18, mulhsu, 0x7ffffffe, 0x7fffffff, 0xffffffff
    CHECK_SAME 19, mul,  0x00000190, 20

    /* Quotients and remainders */
    CHECK_RR 20, div,    0x00000003, 20, 6
    CHECK_RR 21, div,    0xfffffffd, -20, 6
    CHECK_RR 22, div,    0xfffffffd, 20, -6
    CHECK_RR 23, div,    0x00000003, -20, -6
    CHECK_RR 24, rem,    0x00000002, 20, 6
    CHECK_RR 25, rem,    0xfffffffe, -20, 6
    CHECK_RR 26, rem,    0x00000002, 20, -6
    CHECK_RR 27, rem,    0xfffffffe, -20, -6
    CHECK_RR 28, divu,   0x00000003, 20, 6
    CHECK_RR 29, divu,   0x2aaaaaa7, -20, 6
    CHECK_RR 30, remu,   0x00000002, -20, 6
    CHECK_RR 31, divu,   0x00000001, 0xffffffff, 0x80000000
    CHECK_RR 32, remu,   0x7fffffff, 0xffffffff, 0x80000000

    /* Divide by zero */
    CHECK_RR 33, div,    0xffffffff, 20, 0
    CHECK_RR 34, div,    0xffffffff, -20, 0
    CHECK_RR 35, divu,   0xffffffff, 20, 0
    CHECK_RR 36, rem,    0x00000014, 20, 0
    CHECK_RR 37, rem,    0xffffffec, -20, 0
    CHECK_RR 38, remu,   0xffffffec, -20, 0
    CHECK_RR 39, div,    0xffffffff, 0, 0
    CHECK_RR 40, remu,   0x00000000, 0, 0

    /* Signed overflow */
    CHECK_RR 41, div,    0x80000000, 0x80000000, -1
    CHECK_RR 42, rem,    0x00000000, 0x80000000, -1
    CHECK_RR 43, divu,   0x00000000, 0x80000000, -1
    CHECK_RR 44, remu,   0x80000000, 0x80000000, -1
    CHECK_RR 45, div,    0xc0000000, 0x80000000, 2
    CHECK_RR 46, div,    0x80000000, 0x80000000, 1
    CHECK_RR 47, rem,    0x00000000, 0x80000000, 0x80000000

    /* Results used at once, and written to x0 */
    li      a1, 7
    li      a2, 9
    mul     a3, a1, a2
    mul     a4, a3, a3
    div     a5, a4, a3
    add     a6, a5, a3
    CHECK   48, a6, 126
    mul     zero, a1, a2
    div     zero, a1, a2
    CHECK   49, zero, 0
    mulhu   a3, a1, a2
    CHECK   50, a3, 0

    /* Operands loaded by the instruction before */
    li      s3, 0x00010200
    li      a1, 1234
    li      a2, -56
    sw      a1, 0(s3)
    sw      a2, 4(s3)
    lw      a3, 0(s3)
    mul     a4, a3, a2
    CHECK   52, a4, -69104
    lw      a3, 4(s3)
    div     a4, a1, a3
    CHECK   53, a4, -22
    lw      a3, 0(s3)
    lw      a5, 4(s3)
    rem     a4, a3, a5
    CHECK   54, a4, 2

    /* Remainder identity over a sweep of signed operands */
    li      s0, -1000003
    li      s1, 977
    li      s2, 40
1:  div     a0, s0, s1
    rem     a1, s0, s1
    mul     a2, a0, s1
    add     a2, a2, a1
    li      s11, 51
    bne     a2, s0, fail
    li      t0, 123457
    add     s0, s0, t0
    addi    s1, s1, -49
    addi    s2, s2, -1
    bnez    s2, 1b

    j       pass
    FINISH
