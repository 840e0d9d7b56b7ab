/* ============================================================================
 * table.h
 * Integer expansion of coefficients into gain tables
 * ============================================================================ */
#ifndef FLAGTAIL_TABLE_H
#define FLAGTAIL_TABLE_H

#include "solver.h"
#include "statistics.h"

#ifdef __cplusplus
extern "C" {
#endif

#define DSP_TABLE_UNITY        32768
#define DSP_TABLE_LOW          (-65536)
#define DSP_TABLE_HIGH         65535
#define DSP_COEFFICIENT_BITS   24
#define DSP_DAC_FULL_SCALE     32767

/* Gain table of one bank: [tap][entry][0 = I, 1 = Q] */
typedef struct {
    int     taps;
    int32_t gain[DSP_MAX_TAPS][DSP_ENTRIES][2];
} dsp_table;

typedef struct {
    int      saturated;       /* entries whose part was clamped */
    uint32_t last_entry;      /* last entry computed; higher entries repeat it */
} dsp_table_report;

/* Coefficient in 24 fraction bits, rounded half away from zero */
int64_t dsp_coefficient_word(double value);

/* Expands coefficients over entries 0..last_entry and holds the last value
 * above it */
void dsp_table_expand(int taps, const dsp_complex coefficients[DSP_MAX_FUNCTIONS],
                      const dsp_power_table *powers, uint32_t last_entry, dsp_table *table,
                      dsp_table_report *report);

/* Table address of an 18-bit input sample, as the predistorter forms it */
typedef uint8_t (*dsp_address_function)(int32_t i, int32_t q);

typedef struct {
    uint32_t first_replayed;    /* lowest entry whose bound passes the limit */
    uint32_t replayed;          /* samples replayed */
} dsp_replay_count;

/* Largest output part of the table on a capture of the predistorter input,
 * with the predistorter's own arithmetic and before its output saturation.
 * Only samples that address an entry at or above the first one whose
 * per-entry bound passes the limit are replayed; the bound covers the rest,
 * so a result at or below the limit holds for the whole capture. */
uint32_t dsp_table_replay_peak(const dsp_table *table, const int32_t (*input)[2], int length,
                               const uint32_t magnitude[DSP_ENTRIES], uint32_t limit,
                               dsp_address_function address, dsp_replay_count *count);

/* Unity table, as loaded at power-up */
void dsp_table_identity(int taps, dsp_table *table);

uint32_t dsp_isqrt64(uint64_t value);

#ifdef __cplusplus
}
#endif

#endif
