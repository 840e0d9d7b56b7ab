/* ============================================================================
 * checks.h
 * Check macros of the instruction tests
 * ============================================================================ */

/* Test slave registers of the core testbench, reached through the bus window */
#define TEST_RESULT     0x80FF0000
#define TEST_HALT_PC    0x80FF0004
#define TEST_ERROR_BASE 0x80EE0000
#define TEST_RAM_BASE   0x80100000

/* s11 holds the number of the running check, reported on a miss */
.macro CHECK number, register, expected
    li      s11, \number
    li      t6, \expected
    bne     \register, t6, fail
.endm

.macro CHECK_RR number, operation, expected, left, right
    li      a1, \left
    li      a2, \right
    \operation a0, a1, a2
    CHECK   \number, a0, \expected
.endm

.macro CHECK_RI number, operation, expected, left, immediate
    li      a1, \left
    \operation a0, a1, \immediate
    CHECK   \number, a0, \expected
.endm

/* Both operands and the result in one register */
.macro CHECK_SAME number, operation, expected, value
    li      a3, \value
    \operation a3, a3, a3
    CHECK   \number, a3, \expected
.endm

.macro START
    .section .text.start, "ax"
    .globl _start
_start:
    li      sp, 0x00018000
.endm

.macro FINISH
pass:
    li      t0, TEST_RESULT
    sw      zero, 0(t0)
    ebreak
fail:
    li      t0, TEST_RESULT
    sw      s11, 0(t0)
    ebreak
.endm

#define TEST_CAUSE      0x80FF0008

/* Announces the instruction at label and the cause it must halt with */
.macro EXPECT_HALT cause, label
    li      t0, TEST_CAUSE
    li      t1, \cause
    sw      t1, 0(t0)
    li      t0, TEST_HALT_PC
    la      t1, \label
    sw      t1, 0(t0)
.endm
