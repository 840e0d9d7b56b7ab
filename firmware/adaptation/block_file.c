/* ============================================================================
 * block_file.c
 * Word stream of one adaptation block and its result
 * ============================================================================ */
#include "block_file.h"

#include <string.h>

/* ----------------------------------------------------------------------------
 * Words
 * ------------------------------------------------------------------------- */
static void put_u32(block_writer *out, uint32_t value)
{
    *out->word++ = value;
}

static void put_u64(block_writer *out, uint64_t value)
{
    put_u32(out, (uint32_t)value);
    put_u32(out, (uint32_t)(value >> 32));
}

static void put_double(block_writer *out, double value)
{
    uint64_t bits;

    memcpy(&bits, &value, sizeof bits);
    put_u64(out, bits);
}

static uint32_t take_u32(block_reader *in)
{
    return *in->word++;
}

static uint64_t take_u64(block_reader *in)
{
    const uint64_t low = take_u32(in);
    const uint64_t high = take_u32(in);

    return low | (high << 32);
}

static double take_double(block_reader *in)
{
    const uint64_t bits = take_u64(in);
    double value;

    memcpy(&value, &bits, sizeof value);
    return value;
}

/* ----------------------------------------------------------------------------
 * Shared parts
 * ------------------------------------------------------------------------- */
static void put_coefficients(block_writer *out, const dsp_adaptation *state)
{
    int bank;
    int k;

    for (bank = 0; bank < 2; ++bank) {
        for (k = 0; k < DSP_MAX_FUNCTIONS; ++k) {
            put_double(out, state->coefficients[bank][k].re);
            put_double(out, state->coefficients[bank][k].im);
        }
    }
}

static void put_counters(block_writer *out, const dsp_adaptation *state)
{
    put_u32(out, state->highest_entry);
    put_double(out, state->good_residual);
    put_double(out, state->last_residual);
    put_u32(out, (uint32_t)state->blocks);
    put_u32(out, (uint32_t)state->invalid_blocks);
    put_u32(out, (uint32_t)state->solves);
    put_u32(out, (uint32_t)state->rejected);
    put_u32(out, (uint32_t)state->confirmed);
    put_u32(out, (uint32_t)state->rolled_back);
    put_u32(out, (uint32_t)state->last_reason);
}

/* ----------------------------------------------------------------------------
 * Case
 * ------------------------------------------------------------------------- */
void block_put_case(block_writer *out, const dsp_adaptation_settings *settings,
                    const dsp_adaptation *state, int valid, const dsp_statistics *statistics,
                    const int32_t (*capture)[2], int capture_length)
{
    int k;

    put_u32(out, BLOCK_CASE_MAGIC);

    /* Settings */
    put_double(out, settings->solver.loading);
    put_double(out, settings->solver.step);
    put_double(out, settings->solver.leakage);
    put_double(out, settings->solver.pivot_floor);
    put_double(out, settings->confirm_margin);
    put_double(out, settings->confirm_ceiling);
    put_double(out, settings->confirm_floor);
    put_u32(out, settings->entry_margin);
    put_u32(out, settings->output_limit);

    /* State before the block */
    put_u32(out, (uint32_t)state->taps);
    put_u32(out, (uint32_t)state->active_bank);
    put_u32(out, (uint32_t)state->good_bank);
    put_u32(out, (uint32_t)state->pending);
    put_coefficients(out, state);
    put_counters(out, state);
    put_u32(out, (uint32_t)valid);

    /* Correlator sums */
    put_u32(out, (uint32_t)statistics->taps);
    put_u32(out, (uint32_t)statistics->functions);
    put_u32(out, (uint32_t)statistics->captures);
    for (k = 0; k < DSP_MAX_GRAM; ++k) {
        put_u64(out, (uint64_t)statistics->gram_re[k]);
        put_u64(out, (uint64_t)statistics->gram_im[k]);
    }
    for (k = 0; k < DSP_MAX_FUNCTIONS; ++k) {
        put_u64(out, (uint64_t)statistics->cross_re[k]);
        put_u64(out, (uint64_t)statistics->cross_im[k]);
    }
    put_u64(out, (uint64_t)statistics->error_energy);
    put_u64(out, (uint64_t)statistics->reference_energy);
    put_u32(out, statistics->peak_entry);

    /* Last capture of the predistorter input */
    put_u32(out, (uint32_t)capture_length);
    for (k = 0; k < capture_length; ++k) {
        put_u32(out, (uint32_t)capture[k][0]);
        put_u32(out, (uint32_t)capture[k][1]);
    }
}

int block_take_case(block_reader *in, dsp_adaptation_settings *settings, dsp_adaptation *state,
                    int *valid, dsp_statistics *statistics, int *capture_length)
{
    int bank;
    int k;

    if (take_u32(in) != BLOCK_CASE_MAGIC)
        return 0;

    settings->solver.loading = take_double(in);
    settings->solver.step = take_double(in);
    settings->solver.leakage = take_double(in);
    settings->solver.pivot_floor = take_double(in);
    settings->confirm_margin = take_double(in);
    settings->confirm_ceiling = take_double(in);
    settings->confirm_floor = take_double(in);
    settings->entry_margin = take_u32(in);
    settings->output_limit = take_u32(in);

    dsp_adaptation_start(state, (int)take_u32(in));
    state->active_bank = (int)take_u32(in);
    state->good_bank = (int)take_u32(in);
    state->pending = (int)take_u32(in);
    for (bank = 0; bank < 2; ++bank) {
        for (k = 0; k < DSP_MAX_FUNCTIONS; ++k) {
            state->coefficients[bank][k].re = take_double(in);
            state->coefficients[bank][k].im = take_double(in);
        }
    }
    state->highest_entry = take_u32(in);
    state->good_residual = take_double(in);
    state->last_residual = take_double(in);
    state->blocks = take_u32(in);
    state->invalid_blocks = take_u32(in);
    state->solves = take_u32(in);
    state->rejected = take_u32(in);
    state->confirmed = take_u32(in);
    state->rolled_back = take_u32(in);
    state->last_reason = (int)take_u32(in);
    *valid = (int)take_u32(in);

    statistics->taps = (int)take_u32(in);
    statistics->functions = (int)take_u32(in);
    statistics->captures = (int)take_u32(in);
    for (k = 0; k < DSP_MAX_GRAM; ++k) {
        statistics->gram_re[k] = (int64_t)take_u64(in);
        statistics->gram_im[k] = (int64_t)take_u64(in);
    }
    for (k = 0; k < DSP_MAX_FUNCTIONS; ++k) {
        statistics->cross_re[k] = (int64_t)take_u64(in);
        statistics->cross_im[k] = (int64_t)take_u64(in);
    }
    statistics->error_energy = (int64_t)take_u64(in);
    statistics->reference_energy = (int64_t)take_u64(in);
    statistics->peak_entry = take_u32(in);

    *capture_length = (int)take_u32(in);
    return 1;
}

/* ----------------------------------------------------------------------------
 * Result
 * ------------------------------------------------------------------------- */
void block_put_result(block_writer *out, int reason, const dsp_block_action *action,
                      const dsp_adaptation *state)
{
    int m;
    int e;

    put_u32(out, BLOCK_RESULT_MAGIC);

    /* Action and table */
    put_u32(out, (uint32_t)reason);
    put_u32(out, (uint32_t)action->write);
    put_u32(out, (uint32_t)action->swap);
    put_u32(out, (uint32_t)action->bank);
    put_u32(out, (uint32_t)(action->write ? action->table.taps : 0));
    for (m = 0; m < DSP_MAX_TAPS; ++m) {
        for (e = 0; e < DSP_ENTRIES; ++e) {
            put_u32(out, action->write ? (uint32_t)action->table.gain[m][e][0] : 0u);
            put_u32(out, action->write ? (uint32_t)action->table.gain[m][e][1] : 0u);
        }
    }

    /* State after the block */
    put_u32(out, (uint32_t)state->active_bank);
    put_u32(out, (uint32_t)state->good_bank);
    put_u32(out, (uint32_t)state->pending);
    put_coefficients(out, state);
    put_counters(out, state);
    put_double(out, state->last_solve.smallest_pivot);
    put_double(out, state->last_solve.measured_residual);
    put_double(out, state->last_solve.predicted_residual);
    put_u32(out, (uint32_t)state->last_table.saturated);
    put_u32(out, state->last_table.last_entry);
    put_u32(out, state->last_peak);
    put_u32(out, state->last_replay.first_replayed);
    put_u32(out, state->last_replay.replayed);
}
