/* ============================================================================
 * statistics.c
 * Correlator statistics shared by model and firmware
 * ============================================================================ */
#include "statistics.h"

int dsp_gram_index(int a, int b, int functions)
{
    return a * functions - a * (a - 1) / 2 + (b - a);
}

void dsp_power_table_build(const uint32_t magnitude[DSP_ENTRIES], dsp_power_table *table)
{
    const uint64_t limit = (1u << 18) - 1u;
    int entry;
    int k;

    for (entry = 0; entry < DSP_ENTRIES; ++entry) {
        uint64_t power = (uint64_t)1 << DSP_POWER_SHIFT;
        const uint64_t base = magnitude[entry] > limit ? limit : magnitude[entry];

        for (k = 0; k < DSP_ORDERS; ++k) {
            table->power[entry][k] = (uint32_t)power;
            power = (power * base + ((uint64_t)1 << (DSP_POWER_SHIFT - 1))) >> DSP_POWER_SHIFT;
            if (power > limit)
                power = limit;
        }
    }
}
