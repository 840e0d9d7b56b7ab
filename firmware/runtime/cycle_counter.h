/* ============================================================================
 * cycle_counter.h
 * Cycle counter of the control core
 * ============================================================================ */
#ifndef FLAGTAIL_CYCLE_COUNTER_H
#define FLAGTAIL_CYCLE_COUNTER_H

#include <stdint.h>

/* rdcycle, written as a raw encoding so that the C build needs no Zicsr */
static inline uint32_t cycle_counter(void)
{
    uint32_t value;

    __asm__ volatile(".insn i 0x73, 2, %0, x0, -1024" : "=r"(value));
    return value;
}

#endif
