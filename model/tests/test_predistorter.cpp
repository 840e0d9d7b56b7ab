// ============================================================================
// test_predistorter.cpp
// Checks of the predistorter model and table addressing
// ============================================================================
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>

#include "flagtail/predistorter.hpp"
#include "lut_address.h"

using flagtail::Predistorter;
using flagtail::Sample;

static int failures = 0;

static void check(bool condition, const char* name) {
    std::printf("%-58s %s\n", name, condition ? "ok" : "FAILED");
    if (!condition) ++failures;
}

static void fill_unity(Predistorter& dpd, int bank, int tap) {
    for (int entry = 0; entry < Predistorter::kEntries; ++entry)
        dpd.write_table(bank, tap, entry, Sample{Predistorter::kUnityGain, 0});
}

// ----------------------------------------------------------------------------
// Address mapping
// ----------------------------------------------------------------------------

static void check_address_mapping() {
    bool monotonic = true;
    bool exact_low = true;
    bool near_uniform = true;
    double worst_error = 0.0;
    int previous = 0;
    for (uint32_t power = 0; power <= LUT_POWER_LIMIT; ++power) {
        const int address = lut_rom_entry(lut_rom_index(power));
        const double root = std::sqrt(static_cast<double>(power));
        if (address < previous) monotonic = false;
        if (power < 256 && address != static_cast<int>(root)) exact_low = false;
        const double error = address > root ? address - root : root - (address + 1);
        if (error > worst_error) worst_error = error;
        previous = address;
    }
    near_uniform = worst_error <= 0.25;
    check(monotonic, "address rises with power");
    check(exact_low, "address exact below power 256");
    check(near_uniform, "address within a quarter entry of uniform spacing");

    bool every_entry_used = true;
    bool magnitude_rises = true;
    bool magnitude_near_centre = true;
    uint32_t last_magnitude = 0;
    for (int entry = 0; entry < LUT_ENTRIES; ++entry) {
        uint32_t first = 0;
        uint32_t last = 0;
        lut_power_range(static_cast<uint8_t>(entry), &first, &last);
        if (last <= first) every_entry_used = false;
        const uint32_t magnitude = lut_magnitude(static_cast<uint8_t>(entry));
        if (entry > 0 && magnitude <= last_magnitude) magnitude_rises = false;
        const double centre = 512.0 * entry + 256.0;
        if (std::fabs(magnitude - centre) > 160.0) magnitude_near_centre = false;
        last_magnitude = magnitude;
    }
    check(every_entry_used, "every entry selected by some power");
    check(magnitude_rises, "representative magnitude rises");
    check(magnitude_near_centre, "representative magnitude near 512 a + 256");

    check(lut_address(0) == 0, "zero input at entry 0");
    check(lut_address(uint64_t{1} << 33) == 255, "largest input at entry 255");
    check(lut_address((uint64_t{65535} * 65535)) == 255, "full-scale part at entry 255");
    check(lut_rom_index(LUT_POWER_LIMIT) < LUT_ROM_DEPTH, "ROM index inside ROM");
}

// ----------------------------------------------------------------------------
// Scaling, rounding and saturation
// ----------------------------------------------------------------------------

static void check_scaling() {
    Predistorter dpd(3);
    fill_unity(dpd, 0, 0);

    Sample out = dpd.step(Sample{131071, -131072}, 0);
    check(out.i == 32767 && out.q == -32768, "unity table maps full scale to full scale");

    out = dpd.step(Sample{4000, -6000}, 0);
    check(out.i == 1000 && out.q == -1500, "unity table scales by one quarter");

    Predistorter half(3);
    for (int entry = 0; entry < Predistorter::kEntries; ++entry)
        half.write_table(0, 0, entry, Sample{1, 0});
    out = half.step(Sample{65536, -65536}, 0);
    check(out.i == 1 && out.q == 0, "half LSB rounds up on both signs");

    Predistorter large(3);
    for (int entry = 0; entry < Predistorter::kEntries; ++entry)
        large.write_table(0, 0, entry, Sample{65535, 65535});
    out = large.step(Sample{131071, 131071}, 0);
    check(out.i == 0 && out.q == 32767, "products saturate to the DAC word");

    Predistorter write(4);
    write.write_table(1, 3, 200, Sample{100000, -100000});
    const Sample stored = write.read_table(1, 3, 200);
    check(stored.i == 65535 && stored.q == -65536, "table write saturates to 17 bits");
}

// ----------------------------------------------------------------------------
// Memory taps and banks
// ----------------------------------------------------------------------------

static void check_taps_and_banks() {
    for (int taps = 3; taps <= 4; ++taps) {
        Predistorter dpd(taps);
        for (int tap = 0; tap < taps; ++tap)
            for (int entry = 0; entry < Predistorter::kEntries; ++entry) {
                dpd.write_table(0, tap, entry, Sample{8192 * (tap + 1), 0});
                dpd.write_table(1, tap, entry, Sample{0, 8192 * (tap + 1)});
            }
        bool impulse_ok = true;
        for (int n = 0; n < 6; ++n) {
            const Sample in = n == 0 ? Sample{8192, 0} : Sample{};
            const Sample out = dpd.step(in, n % 2);
            const int expected = n < taps ? 512 * (n + 1) : 0;
            if (n % 2 == 0 && !(out.i == expected && out.q == 0)) impulse_ok = false;
            if (n % 2 == 1 && !(out.i == 0 && out.q == expected)) impulse_ok = false;
        }
        char name[64];
        std::snprintf(name, sizeof name, "impulse response of %d taps, bank per sample", taps);
        check(impulse_ok, name);
    }

    Predistorter dpd(3);
    fill_unity(dpd, 0, 0);
    dpd.step(Sample{40000, 40000}, 0);
    dpd.reset();
    fill_unity(dpd, 0, 1);
    const Sample out = dpd.step(Sample{}, 0);
    check(out.i == 0 && out.q == 0, "reset clears the operand history");
}

// ----------------------------------------------------------------------------
// Random tables against double arithmetic
// ----------------------------------------------------------------------------

static void check_random() {
    std::mt19937 random(7);
    std::uniform_int_distribution<int32_t> gain(-65536, 65535);
    std::uniform_int_distribution<int32_t> part(-131072, 131071);

    bool close = true;
    for (int taps = 3; taps <= 4; ++taps) {
        Predistorter dpd(taps);
        for (int bank = 0; bank < 2; ++bank)
            for (int tap = 0; tap < taps; ++tap)
                for (int entry = 0; entry < Predistorter::kEntries; ++entry)
                    dpd.write_table(bank, tap, entry, Sample{gain(random) / 4, gain(random) / 4});
        std::vector<Sample> inputs;
        for (int n = 0; n < 20000; ++n) {
            inputs.push_back(Sample{part(random) / 3, part(random) / 3});
            const int bank = (n / 100) % 2;
            const Sample out = dpd.step(inputs.back(), bank);
            double sum_i = 0.0;
            double sum_q = 0.0;
            for (int tap = 0; tap < taps && tap <= n; ++tap) {
                const Sample raw = inputs[n - tap];
                const Sample u{Predistorter::operand(raw.i), Predistorter::operand(raw.q)};
                const Sample g = dpd.read_table(bank, tap, Predistorter::address(u));
                sum_i += static_cast<double>(g.i) * u.i - static_cast<double>(g.q) * u.q;
                sum_q += static_cast<double>(g.i) * u.q + static_cast<double>(g.q) * u.i;
            }
            const double expected_i = std::fmin(32767.0, std::fmax(-32768.0, std::floor(sum_i / 65536.0 + 0.5)));
            const double expected_q = std::fmin(32767.0, std::fmax(-32768.0, std::floor(sum_q / 65536.0 + 0.5)));
            if (out.i != expected_i || out.q != expected_q) close = false;
        }
    }
    check(close, "random tables agree with double arithmetic");
}

int main() {
    check_address_mapping();
    check_scaling();
    check_taps_and_banks();
    check_random();
    std::printf("test_predistorter: %s\n", failures == 0 ? "passed" : "FAILED");
    return failures == 0 ? EXIT_SUCCESS : EXIT_FAILURE;
}
