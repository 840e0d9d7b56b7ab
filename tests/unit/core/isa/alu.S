/* ============================================================================
 * alu.S
 * Register and immediate arithmetic, logic and shifts
 * ============================================================================ */
#include "checks.h"

    START

    /* Register-register */
    CHECK_RR  1, add,  0x00000000, 0x00000000, 0x00000000
    CHECK_RR  2, add,  0x80000000, 0x7fffffff, 0x00000001
    CHECK_RR  3, add,  0xfffffffe, 0xffffffff, 0xffffffff
    CHECK_RR  4, sub,  0xffffffff, 0x00000000, 0x00000001
    CHECK_RR  5, sub,  0x7fffffff, 0x80000000, 0x00000001
    CHECK_RR  6, sll,  0x80000000, 0x00000001, 31
    CHECK_RR  7, sll,  0x00000002, 0x00000001, 33
    CHECK_RR  8, slt,  0x00000001, 0x80000000, 0x7fffffff
    CHECK_RR  9, slt,  0x00000000, 0x7fffffff, 0x80000000
    CHECK_RR 10, sltu, 0x00000000, 0x80000000, 0x7fffffff
    CHECK_RR 11, sltu, 0x00000001, 0x00000000, 0xffffffff
    CHECK_RR 12, xor,  0xf00ff00f, 0xff00ff00, 0x0f0f0f0f
    CHECK_RR 13, srl,  0x00000001, 0x80000000, 31
    CHECK_RR 14, srl,  0x40000000, 0x80000000, 0xffffffe1
    CHECK_RR 15, sra,  0xffffffff, 0x80000000, 31
    CHECK_RR 16, sra,  0xc0000000, 0x80000000, 0x00000021
    CHECK_RR 17, sra,  0x01234567, 0x01234567, 0
    CHECK_RR 18, or,   0xff0fff0f, 0xff00ff00, 0x0f0f0f0f
    CHECK_RR 19, and,  0x0f000f00, 0xff00ff00, 0x0f0f0f0f

    /* Register-immediate */
    CHECK_RI 20, addi,  0x00000800, 0x00000fff, -2047
    CHECK_RI 21, addi,  0x800007fe, 0x7fffffff, 0x7ff
    CHECK_RI 22, slti,  0x00000001, 0xfffffffe, -1
    CHECK_RI 23, slti,  0x00000000, 0x00000000, -2048
    CHECK_RI 24, sltiu, 0x00000001, 0x00000000, -1
    CHECK_RI 25, sltiu, 0x00000000, 0xffffffff, 1
    CHECK_RI 26, xori,  0xff00f00f, 0x00ff0ff0, -1
    CHECK_RI 27, ori,   0xfffff800, 0x00000000, -2048
    CHECK_RI 28, andi,  0x000000f0, 0x0ff00ff0, 0x0ff
    CHECK_RI 29, slli,  0x00008000, 0x00000001, 15
    CHECK_RI 30, srli,  0x0001ffff, 0xffffffff, 15
    CHECK_RI 31, srai,  0xfffe0000, 0x80000000, 14
    CHECK_RI 32, srai,  0x00000001, 0x7fffffff, 30

    /* Upper immediates */
    lui     a0, 0xfffff
    CHECK   33, a0, 0xfffff000
    lui     a0, 0x00001
    CHECK   34, a0, 0x00001000
here:
    auipc   a0, 0x1
    la      a1, here
    sub     a0, a0, a1
    CHECK   35, a0, 0x00001000

    /* Source and destination in one register */
    CHECK_SAME 36, add, 0x00000024, 18
    CHECK_SAME 37, sub, 0x00000000, 0x12345678
    CHECK_SAME 38, xor, 0x00000000, 0x12345678

    /* x0 reads zero and ignores writes */
    li      a0, 123
    add     zero, a0, a0
    addi    zero, zero, 77
    lui     zero, 0x12345
    add     a1, zero, zero
    CHECK   39, a1, 0
    add     a1, a0, zero
    CHECK   40, a1, 123
    sub     a1, zero, a0
    CHECK   41, a1, -123

    /* Results forwarded to the next instructions */
    li      a0, 1
    addi    a1, a0, 1
    addi    a2, a1, 1
    add     a3, a2, a1
    add     a4, a3, a3
    CHECK   42, a4, 10
    addi    a0, zero, 5
    nop
    add     a1, a0, a0
    CHECK   43, a1, 10

    /* Fence is accepted and orders nothing here */
    fence
    fence.i
    CHECK   44, a1, 10

    j       pass
    FINISH
