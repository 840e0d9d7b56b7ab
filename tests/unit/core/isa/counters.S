/* ============================================================================
 * counters.S
 * Cycle and retired-instruction counters
 * ============================================================================ */
#include "checks.h"

    START

    /* Ten instructions retire between the reads */
    rdinstret a0
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    rdinstret a1
    sub     a2, a1, a0
    CHECK   1, a2, 10

    /* Cycles advance at least as fast as instructions */
    rdcycle a0
    li      a3, 100
1:  addi    a3, a3, -1
    bnez    a3, 1b
    rdcycle a1
    sub     a2, a1, a0
    li      s11, 2
    li      t0, 200
    bltu    a2, t0, fail
    li      t0, 1000
    bgeu    a2, t0, fail

    /* time reads the cycle counter */
    rdcycle a0
    rdtime  a1
    sub     a2, a1, a0
    CHECK   3, a2, 1

    /* High halves are zero this early */
    rdcycleh a0
    CHECK   4, a0, 0
    rdinstreth a0
    CHECK   5, a0, 0
    rdtimeh a0
    CHECK   6, a0, 0

    /* A read into x0 changes nothing */
    csrr    zero, cycle
    CHECK   7, zero, 0

    j       pass
    FINISH
