// ============================================================================
// test_peak_cancellation.cpp
// Checks of the peak-cancellation model and pulse firmware
// ============================================================================
#include <cmath>
#include <cstdio>
#include <vector>

#include "cfr_pulse.h"
#include "flagtail/peak_cancellation.hpp"

using flagtail::PeakCancellation;
using flagtail::PeakCancellationConfig;
using flagtail::Sample;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const char* name)
{
    std::printf("%s: %s\n", condition ? "PASS" : "FAIL", name);
    (condition ? passed : failed)++;
}

// Unit with a one-tap pulse at the centre, so the output shows the excess
PeakCancellation impulse_unit(int length, int generators)
{
    PeakCancellationConfig config;
    config.pulse_length = length;
    config.generators = generators;
    PeakCancellation unit(config);
    unit.write_pulse(0, length / 2, CFR_PULSE_ONE, 0);
    unit.write_pulse(1, length / 2, 0, CFR_PULSE_ONE);
    return unit;
}

}  // namespace

int main()
{
    // ------------------------------------------------------------------------
    // Excess scale against floating point
    // ------------------------------------------------------------------------
    {
        double worst = 0.0;
        for (uint32_t threshold = 16; threshold < 131072; threshold = threshold * 5 / 4 + 7) {
            for (double ratio = 1.0001; ratio < 12.0; ratio *= 1.013) {
                const double magnitude = threshold * ratio;
                const uint64_t power = static_cast<uint64_t>(magnitude * magnitude);
                const double exact = 1.0 - threshold / std::sqrt(static_cast<double>(power));
                const double scale = PeakCancellation::excess_scale(power, threshold) / 131072.0;
                worst = std::fmax(worst, std::fabs(scale - exact));
            }
        }
        std::printf("excess scale worst error %.6f\n", worst);
        check(worst < 0.002, "excess scale within 0.002 of 1 - T/|x|");
        check(PeakCancellation::excess_scale(100, 200) == 0, "excess scale clamps at zero");
    }

    // ------------------------------------------------------------------------
    // Pulse firmware
    // ------------------------------------------------------------------------
    {
        const cfr_carrier_t carriers[3] = {{-1200000, 20000}, {25000, 10000}, {2475000, 30000}};
        std::vector<int32_t> taps_i(256), taps_q(256);
        check(cfr_pulse_compute(carriers, 3, 256, CFR_WINDOW_HANN, taps_i.data(), taps_q.data()) == CFR_PULSE_OK,
              "pulse computes for three carriers");
        check(taps_i[128] == CFR_PULSE_ONE && taps_q[128] == 0, "pulse centre tap is exactly one");
        int asymmetry = 0;
        int largest = 0;
        for (int tap = 1; tap < 128; tap++) {
            asymmetry = std::max(asymmetry, std::abs(taps_i[128 + tap] - taps_i[128 - tap]));
            asymmetry = std::max(asymmetry, std::abs(taps_q[128 + tap] + taps_q[128 - tap]));
            largest = std::max(largest, std::abs(taps_i[128 + tap]));
        }
        check(asymmetry <= 2, "pulse is conjugate symmetric about the centre");
        check(largest < CFR_PULSE_ONE, "pulse peaks only at the centre");
        check(taps_i[0] == 0 && taps_q[0] == 0, "Hann pulse starts at zero");

        check(cfr_pulse_compute(carriers, 3, 300, CFR_WINDOW_HANN, taps_i.data(), taps_q.data()) == CFR_PULSE_BAD_LENGTH,
              "pulse refuses a length that is not a power of two");
        const cfr_carrier_t silent[1] = {{0, 0}};
        check(cfr_pulse_compute(silent, 1, 64, CFR_WINDOW_HANN, taps_i.data(), taps_q.data()) == CFR_PULSE_NO_AMPLITUDE,
              "pulse refuses a carrier set without amplitude");
        const cfr_carrier_t far[1] = {{30000000, 1}};
        check(cfr_pulse_compute(far, 1, 64, CFR_WINDOW_HANN, taps_i.data(), taps_q.data()) == CFR_PULSE_BAD_FREQUENCY,
              "pulse refuses a carrier beyond 20 MHz");

        check(cfr_phase_increment(10000000) == 0x40000000u, "phase step of fs/4");
        check(cfr_phase_increment(-10000000) == 0xC0000000u, "phase step of -fs/4");
        check(cfr_sine(0x40000000u) == 131072 && cfr_sine(0xC0000000u) == -131072 && cfr_sine(0) == 0,
              "sine at the quadrant points");
    }

    // ------------------------------------------------------------------------
    // Latency and pass-through below the threshold
    // ------------------------------------------------------------------------
    {
        PeakCancellation unit = impulse_unit(64, 2);
        const int latency = unit.latency_samples();
        check(latency == 32 + PeakCancellation::kOverheadSamples, "latency is half the pulse plus the overhead");
        check(unit.latency_cycles() % 2 == 0, "latency in cycles is even");
        int seen = -1;
        for (int n = 0; n < 200; n++) {
            const Sample out = unit.step(n == 10 ? Sample{1000, -500} : Sample{}, 5000, 0);
            if (out.i == 1000 && out.q == -500)
                seen = n;
        }
        check(seen == 10 + latency, "sample below the threshold leaves after the latency");
        check(unit.counts().detected == 0, "no peak below the threshold");
    }

    // ------------------------------------------------------------------------
    // One peak is cut to the threshold
    // ------------------------------------------------------------------------
    {
        PeakCancellation unit = impulse_unit(64, 2);
        const int latency = unit.latency_samples();
        Sample peak_out;
        for (int n = 0; n < 200; n++) {
            const Sample in = n == 20 ? Sample{60000, 80000} : (n == 19 || n == 21 ? Sample{30000, 40000} : Sample{});
            const Sample out = unit.step(in, 50000, 0);
            if (n == 20 + latency)
                peak_out = out;
        }
        const double magnitude = std::hypot(peak_out.i, peak_out.q);
        std::printf("peak of 100000 left at %.1f\n", magnitude);
        check(std::fabs(magnitude - 50000.0) < 100.0, "peak is cut to the threshold");
        check(unit.counts().detected == 1, "one peak detected");
    }

    // ------------------------------------------------------------------------
    // Generator pool and dropped peaks
    // ------------------------------------------------------------------------
    {
        PeakCancellation unit = impulse_unit(64, 2);
        for (int n = 0; n < 200; n++) {
            const bool peak = n == 10 || n == 20 || n == 30 || n == 80;
            unit.step(peak ? Sample{100000, 0} : Sample{}, 50000, 0);
        }
        check(unit.counts().detected == 4, "four peaks detected");
        check(unit.counts().dropped == 1, "third overlapping peak dropped with two generators");
    }

    // ------------------------------------------------------------------------
    // Bank select follows the peak sample
    // ------------------------------------------------------------------------
    {
        PeakCancellation unit = impulse_unit(64, 2);
        const int latency = unit.latency_samples();
        Sample first;
        Sample second;
        for (int n = 0; n < 300; n++) {
            const int bank = n >= 100 ? 1 : 0;
            const Sample in = (n == 50 || n == 150) ? Sample{100000, 0} : Sample{};
            const Sample out = unit.step(in, 50000, bank);
            if (n == 50 + latency)
                first = out;
            if (n == 150 + latency)
                second = out;
        }
        check(first.i < 51000 && first.q == 0, "bank 0 pulse cancels along I");
        check(second.q < -40000, "bank 1 pulse cancels along Q after the swap");
        check(!unit.bank_in_use(0) && unit.bank_in_use(1), "old bank released after the hold time");
    }

    // ------------------------------------------------------------------------
    // Threshold zero turns detection off
    // ------------------------------------------------------------------------
    {
        PeakCancellation unit = impulse_unit(64, 2);
        for (int n = 0; n < 100; n++)
            unit.step(n == 10 ? Sample{100000, 0} : Sample{}, 0, 0);
        check(unit.counts().detected == 0, "threshold zero detects nothing");
    }

    std::printf("peak cancellation: %d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
