/* ============================================================================
 * statistics.h
 * Correlator statistics shared by model and firmware
 * ============================================================================ */
#ifndef FLAGTAIL_STATISTICS_H
#define FLAGTAIL_STATISTICS_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* ----------------------------------------------------------------------------
 * Sizes
 * ------------------------------------------------------------------------- */
#define DSP_ORDERS          5
#define DSP_MAX_TAPS        4
#define DSP_MAX_FUNCTIONS   (DSP_ORDERS * DSP_MAX_TAPS)
#define DSP_MAX_GRAM        (DSP_MAX_FUNCTIONS * (DSP_MAX_FUNCTIONS + 1) / 2)
#define DSP_CAPTURE_LENGTH  4096
#define DSP_ENTRIES         256
#define DSP_POWER_SHIFT     16

/* Function index of tap m and order k */
#define DSP_FUNCTION(m, k)  ((m) * DSP_ORDERS + (k))

/* Gram entry (a, b), a <= b, packed row by row over the upper triangle */
int dsp_gram_index(int a, int b, int functions);

/* One block of correlator sums. Every sum is an exact two's-complement value
 * of the 56-bit accumulators, held sign-extended in 64 bits. */
typedef struct {
    int      taps;
    int      functions;
    int      captures;
    int64_t  gram_re[DSP_MAX_GRAM];
    int64_t  gram_im[DSP_MAX_GRAM];
    int64_t  cross_re[DSP_MAX_FUNCTIONS];
    int64_t  cross_im[DSP_MAX_FUNCTIONS];
    int64_t  error_energy;
    int64_t  reference_energy;
    uint32_t peak_entry;
} dsp_statistics;

/* Magnitude powers r^k of every table entry, r = magnitude / 2^16, in
 * 16 fraction bits and saturated to 18 bits unsigned. The same values feed
 * the correlator basis and the table expansion. */
typedef struct {
    uint32_t power[DSP_ENTRIES][DSP_ORDERS];
} dsp_power_table;

void dsp_power_table_build(const uint32_t magnitude[DSP_ENTRIES], dsp_power_table *table);

#ifdef __cplusplus
}
#endif

#endif
