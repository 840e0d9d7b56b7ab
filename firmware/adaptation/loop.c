/* ============================================================================
 * loop.c
 * Production adaptation loop of one transmit path
 * ============================================================================ */
#include <stdint.h>

#include "adaptation.h"
#include "bus_registers.h"
#include "cycle_counter.h"
#include "table_address.h"

#ifndef LOOP_PATH
#define LOOP_PATH 0
#endif

#define CAPTURES_PER_BLOCK  8

/* Waits in clk_ctl cycles. A capture with its correlation takes 4 ms at most. */
#define CAPTURE_TIMEOUT     1250000u
#define REGISTER_TIMEOUT    50000u

/* ----------------------------------------------------------------------------
 * Working set
 * ------------------------------------------------------------------------- */
static dsp_adaptation          state;
static dsp_adaptation          before;
static dsp_statistics          statistics;
static dsp_block_action        action;
static dsp_power_table         powers;
static uint32_t                magnitude[DSP_ENTRIES] __attribute__((section(".imem_bss")));

static const dsp_adaptation_settings settings = {
    { 1.0e-6, 0.8, 1.0e-3, 1.0e-9 },
    4.0,
    6.31e-5,
    3.16e-5,
    8,
    29490
};

static int observation_lost;
static int frozen_by_loop;

/* ----------------------------------------------------------------------------
 * Bus helpers
 * ------------------------------------------------------------------------- */
static int bus_failed(void)
{
    const uint32_t error = LOCAL_BUS_ERROR;

    LOCAL_BUS_ERROR = 1u;
    return (int)(error & 1u);
}

static int64_t read_wide(uint32_t address)
{
    const uint32_t low = BUS(address);
    const uint32_t high = BUS(address + 4u);

    return (int64_t)(((uint64_t)high << 32) | low);
}

static uint32_t bank_status(void)
{
    return BUS(PATH_BASE(LOOP_PATH) + TABLE_BANK_STATUS);
}

/* Polls bank_status until every bit of mask reads as value */
static int wait_bank(uint32_t mask, uint32_t value)
{
    const uint32_t start = cycle_counter();

    while ((bank_status() & mask) != value) {
        if (cycle_counter() - start > REGISTER_TIMEOUT)
            return 0;
    }
    return 1;
}

/* The firmware follows the hardware after any refused or lost command,
 * once a rollback in progress has settled */
static void take_bank_state(void)
{
    uint32_t status;

    wait_bank(BANK_SWAP_PENDING | BANK_MARK_PENDING, 0u);
    status = bank_status();

    state.active_bank = (int)(status & BANK_ACTIVE);
    state.good_bank = (int)((status & BANK_GOOD) >> 1);
    state.pending = !(status & BANK_CONFIRMED);
}

/* ----------------------------------------------------------------------------
 * Captures
 * ------------------------------------------------------------------------- */

/* The start is staged in clk_sample, so the status read just after the write
 * can still show the sums of the capture before. The start counts as taken
 * once the capture or the correlator runs or the sums read as incomplete,
 * and one of the three holds from acceptance until the sums are complete,
 * except for the cycle or two between the end of the capture and the
 * registered correlator start. The capture count steps with that start, so
 * it is read before the status to close the gap. */
static int wait_capture(uint32_t count)
{
    const uint32_t start = cycle_counter();
    uint32_t status;
    uint32_t captures;

    do {
        status = BUS(CAPTURE_STATUS);
        if ((status & STATUS_REFUSED) || cycle_counter() - start > CAPTURE_TIMEOUT)
            return 0;
    } while (!(status & (STATUS_CAPTURING | STATUS_BUSY)) && (status & STATUS_COMPLETE));

    do {
        captures = BUS(CAPTURE_COUNT) & 0xFFFFu;
        status = BUS(CAPTURE_STATUS);
        if ((status & STATUS_REFUSED) || cycle_counter() - start > CAPTURE_TIMEOUT)
            return 0;
    } while (captures != count || (status & (STATUS_CAPTURING | STATUS_BUSY)) || !(status & STATUS_COMPLETE));
    return 1;
}

static int capture_block(void)
{
    int capture;

    /* The clear is staged like the start, so it is awaited before the first
     * wait could read the old bit */
    if (BUS(CAPTURE_STATUS) & STATUS_REFUSED) {
        const uint32_t start = cycle_counter();

        BUS(CAPTURE_STATUS) = STATUS_REFUSED;
        while (BUS(CAPTURE_STATUS) & STATUS_REFUSED) {
            if (cycle_counter() - start > REGISTER_TIMEOUT)
                return 0;
        }
    }

    for (capture = 0; capture < CAPTURES_PER_BLOCK; ++capture) {
        BUS(CAPTURE_START) = capture == 0 ? START_CORRELATE | START_CLEAR : START_CORRELATE;
        if (!wait_capture((uint32_t)capture + 1u))
            return 0;
    }
    return 1;
}

/* Sums in the packed Gram order, then the cross products */
static int read_statistics(void)
{
    const uint32_t size = BUS(CAPTURE_SIZE);
    const int functions = (int)((size >> 8) & 0xFFu);
    const int gram = functions * (functions + 1) / 2;
    const uint32_t start = cycle_counter();
    int sum;

    if ((int)(size & 0xFFu) != state.taps || functions != DSP_ORDERS * state.taps ||
        (int)(size >> 16) != gram + functions)
        return 0;

    statistics.taps = state.taps;
    statistics.functions = functions;
    statistics.captures = (int)(BUS(CAPTURE_COUNT) & 0xFFFFu);
    for (sum = 0; sum < gram; ++sum) {
        statistics.gram_re[sum] = read_wide(CAPTURE_SUMS + 16u * (uint32_t)sum);
        statistics.gram_im[sum] = read_wide(CAPTURE_SUMS + 16u * (uint32_t)sum + 8u);
    }
    for (sum = 0; sum < functions; ++sum) {
        statistics.cross_re[sum] = read_wide(CAPTURE_SUMS + 16u * (uint32_t)(gram + sum));
        statistics.cross_im[sum] = read_wide(CAPTURE_SUMS + 16u * (uint32_t)(gram + sum) + 8u);
    }
    statistics.error_energy = read_wide(CAPTURE_ERROR_LOW);
    statistics.reference_energy = read_wide(CAPTURE_POWER_LOW);
    statistics.peak_entry = BUS(CAPTURE_PEAK_ENTRY) & 0xFFu;

    /* The peak check reads u through the window */
    BUS(CAPTURE_WINDOW) = WINDOW_U;
    while (BUS(CAPTURE_WINDOW) != WINDOW_U) {
        if (cycle_counter() - start > REGISTER_TIMEOUT)
            return 0;
    }
    return !bus_failed();
}

/* ----------------------------------------------------------------------------
 * Bank commands
 * ------------------------------------------------------------------------- */
static void write_table(const dsp_table *table)
{
    volatile uint32_t *window = &BUS(PATH_BASE(LOOP_PATH) + TABLE_WINDOW);
    int tap;
    int entry;

    for (tap = 0; tap < state.taps; ++tap) {
        for (entry = 0; entry < DSP_ENTRIES; ++entry) {
            window[2 * entry] = (uint32_t)table->gain[tap][entry][0];
            window[2 * entry + 1] = (uint32_t)table->gain[tap][entry][1];
        }
        window += TABLE_TAP_BYTES / 4u;
    }
}

/* Confirm, write and swap as the block decided. A swap while the pair is
 * unconfirmed selects the last good bank, which is the rollback. */
static int apply_action(int confirm, int reason)
{
    const uint32_t path = PATH_BASE(LOOP_PATH);

    if (frozen_by_loop && (confirm || action.swap)) {
        BUS(path + TABLE_BANK_FREEZE) = 0u;
        frozen_by_loop = 0;
    }

    if (confirm) {
        BUS(path + TABLE_BANK_CONTROL) = BANK_CONFIRM;
        if (bus_failed() || !wait_bank(BANK_MARK_PENDING | BANK_CONFIRMED, BANK_CONFIRMED))
            return 0;
    }

    if (action.write) {
        if (!wait_bank(BANK_WRITABLE, BANK_WRITABLE))
            return 0;
        write_table(&action.table);
        if (bus_failed())
            return 0;
    }

    /* The hardware rolls back by itself when the observation is lost in the
     * block. A swap sent after that would select the refused bank again. */
    if (action.swap && !action.write) {
        if (!wait_bank(BANK_SWAP_PENDING, 0u))
            return 0;
        if ((bank_status() & (BANK_CONFIRMED | BANK_ACTIVE)) == (BANK_CONFIRMED | (uint32_t)action.bank))
            action.swap = 0;
    }

    if (action.swap) {
        BUS(path + TABLE_BANK_CONTROL) = BANK_SWAP;
        if (bus_failed() || !wait_bank(BANK_SWAP_PENDING, 0u))
            return 0;
        if ((bank_status() & BANK_ACTIVE) != (uint32_t)action.bank)
            return 0;
    }

    /* A failed solve freezes the pair until the next confirm or swap */
    if (reason == DSP_REASON_PIVOT || reason == DSP_REASON_EMPTY || reason == DSP_REASON_GAIN ||
        reason == DSP_REASON_PEAK || reason == DSP_REASON_RESIDUAL) {
        BUS(path + TABLE_BANK_FREEZE) = 1u;
        frozen_by_loop = 1;
    }
    return !bus_failed();
}

/* ----------------------------------------------------------------------------
 * One adaptation block
 * ------------------------------------------------------------------------- */
static void run_block(void)
{
    dsp_block_inputs inputs;
    uint32_t observation;
    int valid;
    int reason;

    /* The banks freeze and roll back in hardware when the observation is
     * lost, so the firmware only follows. Blocks resume once the host has
     * aligned the path again and cleared the slip bit, and the bank state is
     * taken then, after the rollback has settled. */
    observation = BUS(EVENT_OBSERVATION);
    if (!(observation & OBSERVATION_VALID) || (observation & (OBSERVATION_SLIP | OBSERVATION_IN_RESET))) {
        if (!observation_lost)
            dsp_adaptation_observation_lost(&state, &action);
        observation_lost = 1;
        bus_failed();
        return;
    }
    if (observation_lost) {
        take_bank_state();
        observation_lost = 0;
    }

    /* Captures and sums */
    if (!capture_block() || !read_statistics()) {
        bus_failed();
        return;
    }
    valid = !(BUS(CAPTURE_STATUS) & STATUS_INVALID);

    /* Solve, expansion and checks of the shared source */
    inputs.powers = &powers;
    inputs.magnitude = magnitude;
    inputs.capture = (const int32_t (*)[2])(uintptr_t)(BUS_WINDOW + CAPTURE_SAMPLES);
    inputs.capture_length = DSP_CAPTURE_LENGTH;
    inputs.address = table_address;

    before = state;
    reason = dsp_adaptation_block(&state, &settings, &statistics, valid, &inputs, &action);

    /* Capture window read by the peak check */
    if (bus_failed()) {
        state = before;
        return;
    }
    if (!apply_action(state.confirmed != before.confirmed, reason))
        take_bank_state();
}

int main(void)
{
    int taps;

    table_address_build(magnitude);
    dsp_power_table_build(magnitude, &powers);

    /* Captures and swaps of the core as soon as possible */
    BUS(EVENT_CONTROL) = EVENT_ASAP;

    taps = (int)(BUS(CAPTURE_SIZE) & 0xFFu);
    if (taps < 1 || taps > DSP_MAX_TAPS)
        return 1;
    dsp_adaptation_start(&state, taps);
    take_bank_state();
    bus_failed();

    for (;;)
        run_block();
}
