// ============================================================================
// correlator_tb.cpp
// Capture buffers and correlator against the model
// ============================================================================
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <vector>

#include "Vcapture_correlator.h"
#include "verilated.h"

#include "flagtail/correlator.hpp"
#include "flagtail/transmit_path.hpp"

using namespace flagtail;

namespace {

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

int failures = 0;

void check(bool condition, const char* what, double value) {
    std::printf("%-6s %-62s %14.0f\n", condition ? "pass" : "FAIL", what, value);
    if (!condition) ++failures;
}

constexpr uint32_t kCycleLimit     = 320000;
constexpr uint32_t kAddressCapture = 0x0000;
constexpr uint32_t kAddressStart   = 0x0004;
constexpr uint32_t kAddressStatus  = 0x0008;
constexpr uint32_t kAddressCount   = 0x000C;
constexpr uint32_t kAddressCycles  = 0x0010;
constexpr uint32_t kAddressPeak    = 0x0014;
constexpr uint32_t kAddressError   = 0x0018;
constexpr uint32_t kAddressPower   = 0x0020;
constexpr uint32_t kAddressWindow  = 0x0028;
constexpr uint32_t kAddressSize    = 0x002C;
constexpr uint32_t kAddressSettle  = 0x0030;
constexpr uint32_t kAddressSums    = 0x1000;
constexpr uint32_t kAddressBuffer  = 0x8000;
constexpr int      kKindCapture    = 4;
constexpr int      kKindRegister   = 5;

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vcapture_correlator> dut{new Vcapture_correlator{context.get()}};
    uint64_t cycle = 0;

    // Aligned stream, one sample every second cycle while feeding
    const Capture* source = nullptr;
    size_t next = 0;

    void tick() {
        const bool strobe = (cycle % 2) == 0;
        dut->sample_strobe = strobe;
        if (source && strobe) {
            const size_t n = next % source->u.size();
            dut->aligned_valid = 1;
            dut->aligned_u_i = uint32_t(source->u[n].i) & 0x3ffff;
            dut->aligned_u_q = uint32_t(source->u[n].q) & 0x3ffff;
            dut->aligned_x_i = uint32_t(source->x[n].i) & 0xffff;
            dut->aligned_x_q = uint32_t(source->x[n].q) & 0xffff;
            dut->aligned_y_i = uint32_t(source->y[n].i) & 0x3ffff;
            dut->aligned_y_q = uint32_t(source->y[n].q) & 0x3ffff;
            ++next;
        } else {
            dut->aligned_valid = 0;
        }
        dut->clk_sample = 0;
        dut->eval();
        dut->clk_sample = 1;
        dut->eval();
        dut->shadow_write = 0;
        dut->shadow_read = 0;
        dut->coupler_changed = 0;
        ++cycle;
    }

    void reset(int cycles) {
        dut->reset_sample = 1;
        for (int k = 0; k < cycles; ++k) tick();
        dut->reset_sample = 0;
    }

    void write(uint32_t address, uint32_t data, int kind = kKindRegister) {
        dut->shadow_write = 1;
        dut->shadow_kind = kind;
        dut->shadow_address = address;
        dut->shadow_data = data;
        tick();
    }

    // The answer is taken four cycles after the strobe, the read latency of
    // the capture block
    uint32_t read(uint32_t address) {
        dut->shadow_read = 1;
        dut->shadow_read_address = address;
        tick();
        dut->shadow_read = 0;
        for (int k = 1; k < 4; ++k) tick();
        dut->eval();
        return dut->shadow_read_data;
    }

    int64_t read56(uint32_t address) {
        const uint64_t low = read(address);
        const uint64_t high = read(address + 4);
        return int64_t((high << 32) | low);
    }

    bool busy() { return (read(kAddressStatus) & 0x5) != 0; }
};

uint32_t next_random(uint32_t& state) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

int32_t random_part(uint32_t& state, int bits) {
    const int32_t span = 1 << bits;
    return int32_t(next_random(state) % uint32_t(span)) - span / 2;
}

// Mostly in-range samples, with full-scale ones that saturate the upper
// orders of the basis and the error
Capture make_capture(uint32_t seed) {
    Capture capture;
    uint32_t state = seed;
    for (int n = 0; n < Capture::kLength; ++n) {
        Sample u;
        if (next_random(state) % 10 == 0) {
            u = {random_part(state, 18), random_part(state, 18)};
        } else {
            const double radius = 70000.0 * (next_random(state) / 4294967296.0);
            const double angle = 2.0 * M_PI * (next_random(state) / 4294967296.0);
            u = {int32_t(radius * std::cos(angle)), int32_t(radius * std::sin(angle))};
        }
        Sample y;
        if (next_random(state) % 16 == 0)
            y = {random_part(state, 18), random_part(state, 18)};
        else
            y = {u.i + random_part(state, 11), u.q + random_part(state, 11)};
        y.i = int32_t(saturate(y.i, 18));
        y.q = int32_t(saturate(y.q, 18));
        capture.u.push_back(u);
        capture.x.push_back(Sample{u.i / 4, u.q / 4});
        capture.y.push_back(y);
    }
    return capture;
}

uint8_t sample_address(const Sample& u) { return TransmitPath::address(u.i, u.q); }

// A period forms the basis of stride samples. One that correlates a sample
// takes one cycle per three products, the others 16 cycles per basis, and
// 10 cycles of pipeline follow.
uint32_t expected_cycles(int taps, int stride) {
    const int functions = 5 * taps;
    const int products = functions * (functions + 1) / 2 + functions;
    const int per_sample = (products + 2) / 3;
    const int periods = Capture::kLength / stride + 1;
    const int correlated = (Capture::kLength - taps) / stride + 1;
    return uint32_t(correlated * per_sample + (periods - correlated) * 16 * stride + 10);
}

constexpr uint32_t kInvalid = 0x20;

// One capture without correlation. A coupler pulse, or a loss of the
// observation or a slip for one cycle, is placed at sample disturb_at
// when it is not negative.
enum class Disturbance { Coupler, Lost, Slip };

uint32_t capture_with(Bench& bench, const Capture& capture, uint32_t start, int disturb_at,
                      Disturbance kind = Disturbance::Coupler) {
    while (bench.cycle % 2 != 1) bench.tick();
    bench.source = &capture;
    bench.next = 0;
    bench.write(kAddressCapture, start, kKindCapture);
    while (bench.next < size_t(Capture::kLength) + 2) {
        if (disturb_at >= 0 && bench.next == size_t(disturb_at) && bench.cycle % 2 == 0) {
            if (kind == Disturbance::Coupler) bench.dut->coupler_changed = 1;
            if (kind == Disturbance::Lost) bench.dut->observation_valid = 0;
            if (kind == Disturbance::Slip) bench.dut->observation_slip = 1;
            bench.tick();
            bench.dut->observation_valid = 1;
            bench.dut->observation_slip = 0;
        } else {
            bench.tick();
        }
    }
    bench.source = nullptr;
    uint64_t waited = 0;
    while (bench.busy() && waited < 2000000) ++waited;
    return bench.read(kAddressStatus);
}

void settle(Bench& bench, int samples) {
    for (int k = 0; k < 2 * samples; ++k) bench.tick();
}

// Captures one buffer, correlates it and returns the start-to-done cycles
uint32_t capture_and_correlate(Bench& bench, const Capture& capture, bool clear) {
    while (bench.cycle % 2 != 1) bench.tick();
    bench.source = &capture;
    bench.next = 0;
    bench.write(kAddressCapture, clear ? 3 : 1, kKindCapture);
    while (bench.next < size_t(Capture::kLength) + 2) bench.tick();
    bench.source = nullptr;
    uint64_t waited = 0;
    while (bench.busy() && waited < 2000000) waited = bench.cycle;
    return bench.read(kAddressCycles);
}

// Every sum, energy and the peak against the model
void compare(Bench& bench, const dsp_statistics& expected, int taps, const char* label) {
    const int functions = 5 * taps;
    const int gram = functions * (functions + 1) / 2;
    int misses = 0;
    for (int p = 0; p < gram + functions; ++p) {
        const int64_t re = bench.read56(kAddressSums + 16 * p);
        const int64_t im = bench.read56(kAddressSums + 16 * p + 8);
        const int64_t want_re = p < gram ? expected.gram_re[p] : expected.cross_re[p - gram];
        const int64_t want_im = p < gram ? expected.gram_im[p] : expected.cross_im[p - gram];
        if (re != want_re || im != want_im) {
            if (misses < 5)
                std::printf("       sum %d: rtl (%lld, %lld) model (%lld, %lld)\n", p, (long long)re, (long long)im,
                            (long long)want_re, (long long)want_im);
            ++misses;
        }
    }
    char what[120];
    std::snprintf(what, sizeof what, "%s: %d Gram and cross sums equal the model", label, gram + functions);
    check(misses == 0, what, misses);
    std::snprintf(what, sizeof what, "%s: error energy equals the model", label);
    check(bench.read56(kAddressError) == expected.error_energy, what, double(expected.error_energy));
    std::snprintf(what, sizeof what, "%s: reference energy equals the model", label);
    check(bench.read56(kAddressPower) == expected.reference_energy, what, double(expected.reference_energy));
    std::snprintf(what, sizeof what, "%s: peak entry equals the model", label);
    check(bench.read(kAddressPeak) == expected.peak_entry, what, expected.peak_entry);
    std::snprintf(what, sizeof what, "%s: capture count", label);
    check(int(bench.read(kAddressCount)) == expected.captures, what, expected.captures);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const int taps = TAPS;
    const int stride = taps >= 4 ? 2 : 1;
    std::printf("correlator with %d taps, stride %d\n", taps, stride);

    std::vector<uint32_t> magnitude(DSP_ENTRIES);
    for (int e = 0; e < DSP_ENTRIES; ++e) magnitude[e] = TransmitPath::magnitude(e);
    Correlator model(taps, &sample_address, magnitude.data(), stride);

    Bench bench;
    bench.dut->observation_valid = 1;
    bench.reset(4);

    const uint32_t size = bench.read(kAddressSize);
    check((size & 0xff) == uint32_t(taps) && (size >> 16) == uint32_t(model.functions() * (model.functions() + 3) / 2),
          "size register gives taps and sum count", size >> 16);

    // One capture with a clear
    const Capture first = make_capture(1000 + taps);
    dsp_statistics expected;
    model.clear(expected);
    model.accumulate(first, expected);
    const uint32_t cycles = capture_and_correlate(bench, first, true);
    check(cycles > 0 && cycles < kCycleLimit, "start to done under 320k clk_sample cycles", cycles);
    std::printf("       start to done expected from the periods: %u\n", expected_cycles(taps, stride));
    check(cycles == expected_cycles(taps, stride), "start to done equals the period count", cycles);
    compare(bench, expected, taps, "first capture");

    // Buffer window: u, x and y read back at a few indices
    int window_misses = 0;
    for (int window = 0; window < 3; ++window) {
        bench.write(kAddressWindow, window);
        const std::vector<Sample>& part = window == 0 ? first.u : window == 1 ? first.x : first.y;
        for (int n : {0, 1, 2047, 4095}) {
            const int32_t i = int32_t(bench.read(kAddressBuffer + 8 * n));
            const int32_t q = int32_t(bench.read(kAddressBuffer + 8 * n + 4));
            if (i != part[n].i || q != part[n].q) ++window_misses;
        }
    }
    check(window_misses == 0, "capture windows read back u, x and y", window_misses);

    // A second capture accumulated on the first
    const Capture second = make_capture(2000 + taps);
    model.accumulate(second, expected);
    capture_and_correlate(bench, second, false);
    compare(bench, expected, taps, "two captures");

    // A capture start while the correlator runs is refused
    while (bench.cycle % 2 != 1) bench.tick();
    bench.source = &second;
    bench.next = 0;
    bench.write(kAddressCapture, 1, kKindCapture);
    while (bench.next < size_t(Capture::kLength) + 2) bench.tick();
    bench.source = nullptr;
    for (int k = 0; k < 1000; ++k) bench.tick();
    bench.write(kAddressCapture, 0, kKindCapture);
    const uint32_t status = bench.read(kAddressStatus);
    check((status & 0x14) == 0x14, "capture start while correlating is refused", status);

    // Reset of clk_sample alone in mid-correlation, then a read and a write
    // in the first cycle after it ends
    for (int k = 0; k < 50000; ++k) bench.tick();
    bench.reset(3);
    const uint32_t after = bench.read(kAddressStatus);
    check(after == 0, "status reads idle in the first cycle after reset", after);
    bench.write(kAddressWindow, 2);
    check(bench.read(kAddressWindow) == 2, "write in the cycle after reset is applied", bench.read(kAddressWindow));

    // Reset of clk_sample alone in mid-capture, then a read in the first
    // cycle after it ends
    while (bench.cycle % 2 != 1) bench.tick();
    bench.source = &first;
    bench.next = 0;
    bench.write(kAddressCapture, 0, kKindCapture);
    while (bench.next < 1500) bench.tick();
    const uint32_t capturing = bench.read(kAddressStatus);
    bench.source = nullptr;
    bench.reset(2);
    const uint32_t after_capture = bench.read(kAddressStatus);
    check((capturing & 1) == 1 && after_capture == 0, "reset in mid-capture leaves the unit idle at once",
          after_capture);

    const Capture third = make_capture(3000 + taps);
    model.clear(expected);
    model.accumulate(third, expected);
    capture_and_correlate(bench, third, true);
    compare(bench, expected, taps, "capture after reset");

    // Capture validity. A capture is 4096 samples (102.4 us), so 40 us is
    // sample 1600, and the settling time after reset is 1024 samples.
    check(bench.read(kAddressSettle) == 1024, "settling time resets to 1024 samples", bench.read(kAddressSettle));
    settle(bench, 1100);
    uint32_t valid_status = capture_with(bench, first, 0, -1);
    check((valid_status & kInvalid) == 0, "clean capture leaves capture_invalid clear", valid_status);

    valid_status = capture_with(bench, first, 0, 1600);
    check((valid_status & kInvalid) != 0, "coupler pulse 40 us into a capture sets capture_invalid", valid_status);
    bench.tick();
    check((bench.read(kAddressStatus) & kInvalid) != 0, "capture_invalid stays set after the capture",
          bench.read(kAddressStatus));

    settle(bench, 1100);
    valid_status = capture_with(bench, first, 0, -1);
    check((valid_status & kInvalid) == 0, "next settled capture start clears capture_invalid", valid_status);

    bench.dut->coupler_changed = 1;
    bench.tick();
    settle(bench, 500);
    valid_status = capture_with(bench, first, 0, -1);
    check((valid_status & kInvalid) != 0, "capture started 500 samples after a switch sets it", valid_status);

    bench.dut->coupler_changed = 1;
    bench.tick();
    settle(bench, 1030);
    valid_status = capture_with(bench, first, 0, -1);
    check((valid_status & kInvalid) == 0, "capture started 1030 samples after a switch is clean", valid_status);

    bench.write(kAddressSettle, 0);
    check(bench.read(kAddressSettle) == 0, "settling time reads back", bench.read(kAddressSettle));
    bench.dut->coupler_changed = 1;
    bench.tick();
    valid_status = capture_with(bench, first, 0, -1);
    check((valid_status & kInvalid) == 0, "no settling check with a settling time of 0", valid_status);
    bench.write(kAddressSettle, 1024);

    valid_status = capture_with(bench, first, 0, 3000, Disturbance::Lost);
    check((valid_status & kInvalid) != 0, "loss of observation_valid during a capture sets it", valid_status);
    valid_status = capture_with(bench, first, 0, 2000, Disturbance::Slip);
    check((valid_status & kInvalid) != 0, "slip during a capture sets it", valid_status);

    // A start that adds to the sums keeps the bit; one with clear drops it
    valid_status = capture_with(bench, first, 1, -1);
    check((valid_status & kInvalid) != 0, "capture added to the sums keeps capture_invalid", valid_status);
    valid_status = capture_with(bench, first, 3, -1);
    check((valid_status & kInvalid) == 0, "capture that clears the sums clears capture_invalid", valid_status);

#if VM_COVERAGE
    bench.context->coveragep()->write("coverage.dat");
#endif
    std::printf("%s: %d failure(s)\n", failures ? "FAILED" : "passed", failures);
    return failures ? 1 : 0;
}
