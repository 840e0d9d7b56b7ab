/* ============================================================================
 * main.c
 * Replays one adaptation block from the bus and times its steps
 * ============================================================================ */
#include <stdint.h>

#include "adaptation.h"
#include "block_file.h"
#include "cycle_counter.h"
#include "table_address.h"

/* ----------------------------------------------------------------------------
 * Bus windows of the replay
 * ------------------------------------------------------------------------- */
#define BUS_WINDOW       0x80000000u
#define CASE_ADDRESS     (BUS_WINDOW + 0x100000u)
#define RESULT_ADDRESS   (BUS_WINDOW + 0x180000u)
#define TIMES_ADDRESS    (BUS_WINDOW + 0x1A0000u)
#define TABLE_ADDRESS    (BUS_WINDOW + 0x1B0000u)
#define DONE_ADDRESS     (BUS_WINDOW + 0xFF0000u)
#define BUS_ERROR        0xF0000000u

enum {
    TIME_BOOT,
    TIME_READ,
    TIME_BLOCK,
    TIME_RESULT,
    TIME_SOLVE,
    TIME_EXPANSION,
    TIME_CHECK,
    TIME_TABLE_WRITE,
    TIME_REASON,
    TIME_WORDS
};

/* ----------------------------------------------------------------------------
 * Working set, in the data memory
 * ------------------------------------------------------------------------- */
static dsp_adaptation          state;
static dsp_adaptation_settings settings;
static dsp_statistics          statistics;
static dsp_block_action        action;
static dsp_power_table         powers;
static uint32_t                magnitude[DSP_ENTRIES] __attribute__((section(".imem_bss")));

static void finish(uint32_t code)
{
    *(volatile uint32_t *)DONE_ADDRESS = code;
}

int main(void)
{
    volatile uint32_t *times = (volatile uint32_t *)TIMES_ADDRESS;
    volatile uint32_t *window = (volatile uint32_t *)TABLE_ADDRESS;
    block_reader reader;
    block_writer writer;
    dsp_block_inputs inputs;
    dsp_complex next[DSP_MAX_FUNCTIONS];
    dsp_solve_report report;
    dsp_table_report table_report;
    dsp_replay_count replay;
    int capture_length;
    int valid;
    int reason;
    int m;
    int e;
    uint32_t start;

    /* Tables fixed by the address mapping */
    start = cycle_counter();
    table_address_build(magnitude);
    dsp_power_table_build(magnitude, &powers);
    times[TIME_BOOT] = cycle_counter() - start;

    /* One block as the firmware runs it */
    start = cycle_counter();
    reader.word = (const volatile uint32_t *)CASE_ADDRESS;
    if (!block_take_case(&reader, &settings, &state, &valid, &statistics, &capture_length)) {
        finish(1);
        return 0;
    }
    times[TIME_READ] = cycle_counter() - start;

    inputs.powers = &powers;
    inputs.magnitude = magnitude;
    inputs.capture = (const int32_t (*)[2])(uintptr_t)reader.word;
    inputs.capture_length = capture_length;
    inputs.address = table_address;

    start = cycle_counter();
    reason = dsp_adaptation_block(&state, &settings, &statistics, valid, &inputs, &action);
    times[TIME_BLOCK] = cycle_counter() - start;
    times[TIME_REASON] = (uint32_t)reason;

    start = cycle_counter();
    writer.word = (volatile uint32_t *)RESULT_ADDRESS;
    block_put_result(&writer, reason, &action, &state);
    times[TIME_RESULT] = cycle_counter() - start;

    /* The same steps alone, from the state before the block */
    reader.word = (const volatile uint32_t *)CASE_ADDRESS;
    block_take_case(&reader, &settings, &state, &valid, &statistics, &capture_length);

    start = cycle_counter();
    dsp_solve(&statistics, &settings.solver, state.coefficients[state.active_bank], next, &report);
    times[TIME_SOLVE] = cycle_counter() - start;

    start = cycle_counter();
    dsp_table_expand(state.taps, next, &powers, statistics.peak_entry + settings.entry_margin, &action.table,
                     &table_report);
    times[TIME_EXPANSION] = cycle_counter() - start;

    start = cycle_counter();
    dsp_table_replay_peak(&action.table, inputs.capture, capture_length, magnitude, settings.output_limit,
                          table_address, &replay);
    times[TIME_CHECK] = cycle_counter() - start;

    /* I then Q of every entry, as the gain table window takes them */
    start = cycle_counter();
    for (m = 0; m < state.taps; ++m) {
        for (e = 0; e < DSP_ENTRIES; ++e) {
            *window++ = (uint32_t)action.table.gain[m][e][0];
            *window++ = (uint32_t)action.table.gain[m][e][1];
        }
    }
    times[TIME_TABLE_WRITE] = cycle_counter() - start;

    /* Any failed bus access spoils the replay */
    finish(*(volatile uint32_t *)BUS_ERROR ? 2u : 0u);
    return 0;
}
