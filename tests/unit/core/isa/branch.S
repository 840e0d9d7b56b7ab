/* ============================================================================
 * branch.S
 * Conditional branches, jumps and links
 * ============================================================================ */
#include "checks.h"

/* Branch taken: a0 counts the path through both targets */
.macro TAKEN number, operation, left, right
    li      s11, \number
    li      a1, \left
    li      a2, \right
    \operation a1, a2, 1f
    j       fail
1:  \operation a1, a2, 3f
2:  j       fail
3:  nop
.endm

.macro NOT_TAKEN number, operation, left, right
    li      s11, \number
    li      a1, \left
    li      a2, \right
    \operation a1, a2, 1f
    j       2f
1:  j       fail
2:  nop
.endm

    START

    TAKEN      1, beq,  0x00000000, 0x00000000
    NOT_TAKEN  2, beq,  0x00000000, 0x00000001
    TAKEN      3, bne,  0x00000001, 0x00000000
    NOT_TAKEN  4, bne,  0x80000000, 0x80000000
    TAKEN      5, blt,  0xffffffff, 0x00000000
    NOT_TAKEN  6, blt,  0x00000000, 0xffffffff
    NOT_TAKEN  7, blt,  0x00000005, 0x00000005
    TAKEN      8, bge,  0x00000000, 0xffffffff
    TAKEN      9, bge,  0x80000000, 0x80000000
    NOT_TAKEN 10, bge,  0x80000000, 0x7fffffff
    TAKEN     11, bltu, 0x00000000, 0xffffffff
    NOT_TAKEN 12, bltu, 0xffffffff, 0x00000000
    NOT_TAKEN 13, bltu, 0x00000007, 0x00000007
    TAKEN     14, bgeu, 0xffffffff, 0x00000000
    TAKEN     15, bgeu, 0x00000007, 0x00000007
    NOT_TAKEN 16, bgeu, 0x7fffffff, 0x80000000

    /* Backward branch loop, taken nine times then falling through */
    li      a0, 0
    li      a1, 10
loop:
    addi    a0, a0, 1
    bne     a0, a1, loop
    CHECK   17, a0, 10

    /* Backward branch not taken on its first pass */
    li      a0, 0
    j       2f
1:  addi    a0, a0, 100
2:  addi    a0, a0, 1
    li      a2, 1
    bne     a0, a2, 3f
    li      a3, 0
    beq     a3, a3, 1b
3:  CHECK   18, a0, 102

    /* Branch on a value produced by the instruction before it */
    li      a0, 3
    addi    a0, a0, -3
    beqz    a0, 4f
    j       fail
4:  nop

    /* Jump and link */
    li      s11, 19
    jal     ra, 5f
jal_return:
    j       fail
5:  la      a1, jal_return
    bne     ra, a1, fail

    /* Jump and link register, with offset and with the link in the source */
    li      s11, 20
    la      a1, 6f
    jalr    ra, -4(a1)
    j       fail
    j       7f
6:  j       fail
7:  nop

    li      s11, 21
    la      t1, 8f
    jalr    t1, 0(t1)
jalr_return:
    j       fail
8:  la      a1, jalr_return
    bne     t1, a1, fail

    /* The low target bit is cleared by jalr */
    li      s11, 22
    la      a1, 9f
    addi    a1, a1, 1
    jalr    zero, 0(a1)
    j       fail
9:  nop

    /* Call and return */
    li      s11, 23
    li      a0, 4
    call    double
    call    double
    CHECK   23, a0, 16

    /* Jump to x0 leaves no link */
    li      s11, 24
    jal     zero, 10f
10: CHECK   24, zero, 0

    j       pass

double:
    add     a0, a0, a0
    ret

    FINISH
