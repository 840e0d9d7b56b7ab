/* ============================================================================
 * table.c
 * Integer expansion of coefficients into gain tables
 * ============================================================================ */
#include "table.h"

uint32_t dsp_isqrt64(uint64_t value)
{
    uint64_t root = 0;
    uint64_t bit = (uint64_t)1 << 62;

    while (bit > value)
        bit >>= 2;
    while (bit != 0) {
        if (value >= root + bit) {
            value -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return (uint32_t)root;
}

int64_t dsp_coefficient_word(double value)
{
    const double scaled = value * (double)((int64_t)1 << DSP_COEFFICIENT_BITS);
    /* Words beyond 2^40 (coefficients beyond 65536) cannot come from a sane
     * solve and are clamped so that the expansion cannot overflow. */
    const double limit = 1099511627776.0;

    if (scaled >= limit)
        return (int64_t)limit;
    if (scaled <= -limit)
        return -(int64_t)limit;
    return scaled >= 0.0 ? (int64_t)(scaled + 0.5) : -(int64_t)(0.5 - scaled);
}

static int64_t round_shift(int64_t value, int shift)
{
    return (value + ((int64_t)1 << (shift - 1))) >> shift;
}

void dsp_table_identity(int taps, dsp_table *table)
{
    int m;
    int e;

    table->taps = taps;
    for (m = 0; m < DSP_MAX_TAPS; ++m) {
        for (e = 0; e < DSP_ENTRIES; ++e) {
            table->gain[m][e][0] = m == 0 ? DSP_TABLE_UNITY : 0;
            table->gain[m][e][1] = 0;
        }
    }
}

void dsp_table_expand(int taps, const dsp_complex coefficients[DSP_MAX_FUNCTIONS],
                      const dsp_power_table *powers, uint32_t last_entry, dsp_table *table,
                      dsp_table_report *report)
{
    /* coefficient words times r^k in 16 fraction bits leave 40 fraction bits */
    const int shift = DSP_COEFFICIENT_BITS + DSP_POWER_SHIFT - 15;
    int64_t word_re[DSP_MAX_FUNCTIONS];
    int64_t word_im[DSP_MAX_FUNCTIONS];
    int m;
    int k;
    uint32_t e;

    if (last_entry >= DSP_ENTRIES)
        last_entry = DSP_ENTRIES - 1;
    report->saturated = 0;
    report->last_entry = last_entry;
    table->taps = taps;

    for (k = 0; k < taps * DSP_ORDERS; ++k) {
        word_re[k] = dsp_coefficient_word(coefficients[k].re);
        word_im[k] = dsp_coefficient_word(coefficients[k].im);
    }

    for (m = 0; m < DSP_MAX_TAPS; ++m) {
        for (e = 0; e < DSP_ENTRIES; ++e) {
            int64_t part[2];
            int p;

            if (m >= taps) {
                table->gain[m][e][0] = 0;
                table->gain[m][e][1] = 0;
                continue;
            }
            if (e > last_entry) {
                table->gain[m][e][0] = table->gain[m][last_entry][0];
                table->gain[m][e][1] = table->gain[m][last_entry][1];
                continue;
            }

            /* Sum over orders, each term kept below 2^63 by the 24-bit words */
            part[0] = 0;
            part[1] = 0;
            for (k = 0; k < DSP_ORDERS; ++k) {
                const int64_t power = (int64_t)powers->power[e][k];
                part[0] += word_re[DSP_FUNCTION(m, k)] * power;
                part[1] += word_im[DSP_FUNCTION(m, k)] * power;
            }
            for (p = 0; p < 2; ++p) {
                int64_t value = round_shift(part[p], shift);
                if (value > DSP_TABLE_HIGH) {
                    value = DSP_TABLE_HIGH;
                    ++report->saturated;
                } else if (value < DSP_TABLE_LOW) {
                    value = DSP_TABLE_LOW;
                    ++report->saturated;
                }
                table->gain[m][e][p] = (int32_t)value;
            }

        }
    }
}

/* Upper bound of the magnitude of a gain, max + min / 2, at most 12% above
 * it and without a square root */
static uint64_t gain_bound(int64_t i, int64_t q)
{
    const uint64_t a = (uint64_t)(i < 0 ? -i : i);
    const uint64_t b = (uint64_t)(q < 0 ? -q : q);

    return a > b ? a + b / 2u + 1u : b + a / 2u + 1u;
}

uint32_t dsp_table_replay_peak(const dsp_table *table, const int32_t (*input)[2], int length,
                               const uint32_t magnitude[DSP_ENTRIES], uint32_t limit,
                               dsp_address_function address, dsp_replay_count *count)
{
    uint64_t tap_peak[DSP_MAX_TAPS] = {0, 0, 0, 0};
    uint64_t bound = 0;
    uint32_t peak = 0;
    uint32_t first_replayed = DSP_ENTRIES;
    int n;
    int m;
    int e;

    /* Bound of the output over inputs whose entries all lie below e: every
     * tap at the largest gain times magnitude it can reach there. Samples
     * below the first entry whose bound passes the limit need no replay. */
    for (e = 0; e < DSP_ENTRIES; ++e) {
        uint64_t next = 0;
        for (m = 0; m < table->taps; ++m) {
            const uint64_t size = gain_bound(table->gain[m][e][0], table->gain[m][e][1]);
            const uint64_t value = (size * ((magnitude[e] + 256u) >> 1)) >> 16;
            if (value > tap_peak[m])
                tap_peak[m] = value;
            next += tap_peak[m];
        }
        if (next > limit) {
            first_replayed = (uint32_t)e;
            break;
        }
        bound = next;
    }
    peak = bound > 0xffffffffu ? 0xffffffffu : (uint32_t)bound;
    if (count) {
        count->first_replayed = first_replayed;
        count->replayed = 0;
    }

    /* Each sample is addressed once and its entry moves down the taps. The
     * entry is at most |u| / 512 rounded down plus 0.11, so a sample with
     * |i| + |q| below 512 (first - 1) cannot reach the first replayed entry
     * and is not addressed; it is marked -1. */
    {
        const int64_t quiet = first_replayed > 0 ? 512 * ((int64_t)first_replayed - 1) : 0;
        int16_t marks[DSP_MAX_TAPS] = {-1, -1, -1, -1};

        for (n = 0; n < length; ++n) {
            const int64_t i = input[n][0];
            const int64_t q = input[n][1];
            int64_t sum[2] = {0, 0};
            int high = 0;
            int p;

            for (m = table->taps - 1; m > 0; --m)
                marks[m] = marks[m - 1];
            marks[0] = (i < 0 ? -i : i) + (q < 0 ? -q : q) < quiet ? (int16_t)-1
                                                                     : (int16_t)address(input[n][0], input[n][1]);
            if (n < table->taps - 1)
                continue;
            for (m = 0; m < table->taps; ++m)
                high |= marks[m] >= (int)first_replayed;
            if (!high)
                continue;
            if (count)
                ++count->replayed;

            for (m = 0; m < table->taps; ++m) {
                const uint8_t entry = marks[m] >= 0 ? (uint8_t)marks[m] : address(input[n - m][0], input[n - m][1]);
                const int64_t gi = table->gain[m][entry][0];
                const int64_t gq = table->gain[m][entry][1];
                const int64_t oi = input[n - m][0] >> 1;
                const int64_t oq = input[n - m][1] >> 1;
                sum[0] += gi * oi - gq * oq;
                sum[1] += gi * oq + gq * oi;
            }
            for (p = 0; p < 2; ++p) {
                const int64_t value = round_shift(sum[p], 16);
                const uint64_t size = (uint64_t)(value < 0 ? -value : value);
                if (size > peak)
                    peak = size > 0xffffffffu ? 0xffffffffu : (uint32_t)size;
            }
        }
    }
    return peak;
}
