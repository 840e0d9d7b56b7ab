/* ==========================================================================
 * cfr_pulse.h
 * Cancellation pulse from the active carrier set
 * ========================================================================== */
#ifndef CFR_PULSE_H
#define CFR_PULSE_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

#define CFR_PULSE_MAX_TAPS      1024
#define CFR_PULSE_MIN_TAPS      16
#define CFR_PULSE_MAX_CARRIERS  8
#define CFR_PULSE_ONE           65536
#define CFR_SAMPLE_RATE_HZ      40000000
#define CFR_MAX_OFFSET_HZ       20000000

/* Window applied to every carrier component */
typedef enum {
    CFR_WINDOW_HANN     = 0,
    CFR_WINDOW_BLACKMAN = 1
} cfr_window_t;

/* One active carrier, frequency relative to the path centre */
typedef struct {
    int32_t  frequency_hz;
    uint16_t amplitude;
} cfr_carrier_t;

/* Error codes */
#define CFR_PULSE_OK             0
#define CFR_PULSE_BAD_LENGTH    -1
#define CFR_PULSE_BAD_COUNT     -2
#define CFR_PULSE_BAD_FREQUENCY -3
#define CFR_PULSE_NO_AMPLITUDE  -4
#define CFR_PULSE_BAD_WINDOW    -5

/* Sine of a 32-bit phase, 1.0 = 2^17 */
int32_t cfr_sine(uint32_t phase);

/* Phase step per 40 MS/s sample for a frequency in hertz */
uint32_t cfr_phase_increment(int32_t frequency_hz);

/* Writes length taps (1.0 = CFR_PULSE_ONE at tap length/2); taps are left
 * untouched on error */
int cfr_pulse_compute(const cfr_carrier_t *carriers, int count, int length,
                      cfr_window_t window, int32_t *taps_i, int32_t *taps_q);

#ifdef __cplusplus
}
#endif

#endif
