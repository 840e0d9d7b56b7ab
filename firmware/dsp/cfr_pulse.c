/* ==========================================================================
 * cfr_pulse.c
 * Cancellation pulse from the active carrier set
 * ========================================================================== */
#include "cfr_pulse.h"
#include "cfr_pulse_table.h"

/* --------------------------------------------------------------------------
 * Integer oscillator
 * -------------------------------------------------------------------------- */

int32_t cfr_sine(uint32_t phase)
{
    uint32_t quadrant = phase >> 30;
    uint32_t position = phase & 0x3FFFFFFFu;
    uint32_t index;
    uint32_t fraction;
    int32_t  low;
    int32_t  high;
    int32_t  value;

    if (quadrant & 1u)
        position = 0x40000000u - position;

    index    = position >> 20;
    fraction = (position >> 4) & 0xFFFFu;
    low      = cfr_sine_table[index];
    high     = index < CFR_SINE_POINTS ? cfr_sine_table[index + 1] : low;
    value    = low + (int32_t)(((int64_t)(high - low) * fraction + 32768) >> 16);

    return (quadrant & 2u) ? -value : value;
}

uint32_t cfr_phase_increment(int32_t frequency_hz)
{
    int64_t numerator = (int64_t)frequency_hz * 4294967296LL;
    int64_t half      = CFR_SAMPLE_RATE_HZ / 2;
    int64_t step;

    /* C99 division truncates toward zero, so round away from it by hand */
    if (numerator >= 0)
        step = (numerator + half) / CFR_SAMPLE_RATE_HZ;
    else
        step = (numerator - half) / CFR_SAMPLE_RATE_HZ;

    return (uint32_t)step;
}

/* --------------------------------------------------------------------------
 * Window, 1.0 = 2^17 at the centre tap
 * -------------------------------------------------------------------------- */

static int32_t cfr_window_value(cfr_window_t window, int tap, int length)
{
    uint32_t step  = (uint32_t)(4294967296ULL / (uint32_t)length);
    uint32_t phase = step * (uint32_t)tap;
    int32_t  first = cfr_sine(phase + 0x40000000u);
    int32_t  second;

    if (window == CFR_WINDOW_HANN)
        return (131072 - first + 1) >> 1;

    /* Blackman 0.42, 0.5, 0.08 rounded so that the centre is exactly one */
    second = cfr_sine(2u * phase + 0x40000000u);
    return (int32_t)((55050LL * 131072 - 65536LL * first + 10486LL * second + 65536) >> 17);
}

/* --------------------------------------------------------------------------
 * Pulse
 * -------------------------------------------------------------------------- */

int cfr_pulse_compute(const cfr_carrier_t *carriers, int count, int length,
                      cfr_window_t window, int32_t *taps_i, int32_t *taps_q)
{
    uint32_t increment[CFR_PULSE_MAX_CARRIERS];
    int64_t  weight[CFR_PULSE_MAX_CARRIERS];
    int64_t  amplitude_sum = 0;
    int64_t  weight_sum = 0;
    int      last_active = -1;
    int      centre;
    int      tap;
    int      k;

    if (length < CFR_PULSE_MIN_TAPS || length > CFR_PULSE_MAX_TAPS || (length & (length - 1)) != 0)
        return CFR_PULSE_BAD_LENGTH;
    if (count < 1 || count > CFR_PULSE_MAX_CARRIERS)
        return CFR_PULSE_BAD_COUNT;
    if (window != CFR_WINDOW_HANN && window != CFR_WINDOW_BLACKMAN)
        return CFR_PULSE_BAD_WINDOW;

    for (k = 0; k < count; k++) {
        if (carriers[k].frequency_hz > CFR_MAX_OFFSET_HZ || carriers[k].frequency_hz < -CFR_MAX_OFFSET_HZ)
            return CFR_PULSE_BAD_FREQUENCY;
        amplitude_sum += carriers[k].amplitude;
        if (carriers[k].amplitude != 0)
            last_active = k;
    }
    if (amplitude_sum == 0)
        return CFR_PULSE_NO_AMPLITUDE;

    /* Weights follow the carrier amplitudes and sum to exactly one */
    for (k = 0; k < count; k++) {
        increment[k] = cfr_phase_increment(carriers[k].frequency_hz);
        weight[k]    = ((int64_t)carriers[k].amplitude * CFR_PULSE_ONE + amplitude_sum / 2) / amplitude_sum;
        weight_sum  += weight[k];
    }
    weight[last_active] += CFR_PULSE_ONE - weight_sum;

    /* Sum of carrier phasors, then the window */
    centre = length / 2;
    for (tap = 0; tap < length; tap++) {
        int64_t  sum_i = 0;
        int64_t  sum_q = 0;
        int64_t  shaped;
        uint32_t offset = (uint32_t)(tap - centre);

        for (k = 0; k < count; k++) {
            uint32_t phase = increment[k] * offset;
            sum_i += weight[k] * cfr_sine(phase + 0x40000000u);
            sum_q += weight[k] * cfr_sine(phase);
        }

        /* Negative sums rely on GCC's arithmetic right shift, on the host and
         * on the control core alike */
        shaped = cfr_window_value(window, tap, length);
        taps_i[tap] = (int32_t)((sum_i * shaped + (1LL << 33)) >> 34);
        taps_q[tap] = (int32_t)((sum_q * shaped + (1LL << 33)) >> 34);
    }

    return CFR_PULSE_OK;
}
