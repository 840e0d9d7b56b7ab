/* ============================================================================
 * memory.S
 * Loads and stores of every width in both memories
 * ============================================================================ */
#include "checks.h"

#define DMEM 0x00010100

    START

    /* Words */
    li      s0, DMEM
    li      a0, 0x89abcdef
    sw      a0, 0(s0)
    lw      a1, 0(s0)
    CHECK   1, a1, 0x89abcdef

    /* Bytes of the word, signed and unsigned */
    lb      a1, 0(s0)
    CHECK   2, a1, 0xffffffef
    lb      a1, 1(s0)
    CHECK   3, a1, 0xffffffcd
    lbu     a1, 2(s0)
    CHECK   4, a1, 0x000000ab
    lbu     a1, 3(s0)
    CHECK   5, a1, 0x00000089
    lb      a1, 2(s0)
    CHECK   6, a1, 0xffffffab

    /* Halves */
    lh      a1, 0(s0)
    CHECK   7, a1, 0xffffcdef
    lhu     a1, 2(s0)
    CHECK   8, a1, 0x000089ab
    lh      a1, 2(s0)
    CHECK   9, a1, 0xffff89ab

    /* Byte and half stores leave the other lanes */
    li      a0, 0x55
    sb      a0, 1(s0)
    lw      a1, 0(s0)
    CHECK  10, a1, 0x89ab55ef
    li      a0, 0x1234
    sh      a0, 2(s0)
    lw      a1, 0(s0)
    CHECK  11, a1, 0x123455ef
    li      a0, 0xffffff7e
    sb      a0, 3(s0)
    lw      a1, 0(s0)
    CHECK  12, a1, 0x7e3455ef
    lbu     a1, 3(s0)
    CHECK  13, a1, 0x7e

    /* Negative offsets */
    li      a0, 0x0badf00d
    sw      a0, -4(s0)
    addi    s1, s0, -8
    lw      a1, 4(s1)
    CHECK  14, a1, 0x0badf00d

    /* A load followed at once by its use, and by a store of it */
    li      a0, 21
    sw      a0, 8(s0)
    lw      a1, 8(s0)
    add     a2, a1, a1
    CHECK  15, a2, 42
    lw      a1, 8(s0)
    sw      a1, 12(s0)
    lw      a2, 12(s0)
    CHECK  16, a2, 21
    li      s11, 17
    lw      a1, 8(s0)
    bne     a1, a0, fail
    la      a0, 1f
    sw      a0, 24(s0)
    lw      s2, 24(s0)
    jalr    zero, 0(s2)
    j       fail
1:  nop

    /* Load into the address register of the next load */
    la      a0, DMEM + 16
    sw      s0, 16(s0)
    lw      a1, 0(a0)
    lw      a2, 0(a1)
    CHECK  18, a2, 0x7e3455ef

    /* Use two behind a load, and a load overwritten by the next result */
    li      a0, 77
    sw      a0, 28(s0)
    lw      a1, 28(s0)
    addi    a3, zero, 1
    add     a2, a1, a3
    CHECK  25, a2, 78
    lw      a1, 28(s0)
    addi    a1, zero, 5
    add     a2, a1, a1
    CHECK  26, a2, 10
    lw      a1, 28(s0)
    lw      a2, 28(s0)
    add     a3, a1, a2
    CHECK  27, a3, 154
    lw      a1, 28(s0)
    mul     a2, a1, a1
    CHECK  28, a2, 5929

    /* Top and bottom of the data memory */
    li      s3, 0x00017ffc
    li      a0, 0x13579bdf
    sw      a0, 0(s3)
    li      s4, 0x00010000
    sw      zero, 0(s4)
    lw      a1, 0(s3)
    CHECK  19, a1, 0x13579bdf
    lw      a1, 0(s4)
    CHECK  20, a1, 0

    /* Instruction memory holds data too */
    la      s5, constant
    lw      a1, 0(s5)
    CHECK  21, a1, 0xcafef00d
    lhu     a1, 2(s5)
    CHECK  22, a1, 0xcafe
    li      s6, 0x00007ff0
    li      a0, 0x2468ace0
    sw      a0, 0(s6)
    sb      zero, 1(s6)
    lw      a1, 0(s6)
    CHECK  23, a1, 0x246800e0

    /* Stored word read back by the next instruction */
    li      a0, 0x11111111
    sw      a0, 20(s0)
    lw      a1, 20(s0)
    CHECK  24, a1, 0x11111111

    j       pass

    .balign 4
constant:
    .word   0xcafef00d

    FINISH
