// ============================================================================
// baseband_unit.cpp
// Compares one baseband path with the model bit for bit
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>

#include "Vbaseband_unit.h"
#include "flagtail/baseband.hpp"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using flagtail::Baseband;
using flagtail::CarrierSettings;
using flagtail::Sample;
using flagtail::SymbolInput;

namespace {

int32_t signed18(uint32_t value);

struct Bench {
    Vbaseband_unit dut;
    Baseband model;
    std::mt19937 random{7};
    uint64_t cycle = 0;
    uint64_t compared = 0;
    uint64_t nonzero = 0;
    uint64_t mismatches = 0;
    uint64_t taken_mismatches = 0;
    uint64_t timebase_mismatches = 0;
    int symbol_countdown = -1;
    SymbolInput next_symbols;
    uint8_t gap_percent = 5;
    bool coherent = false;

    void edge() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
    }

    void reset(int cycles) {
        dut.reset = 1;
        dut.symbol_valid = 0;
        for (int n = 0; n < cycles; ++n) edge();
        dut.reset = 0;
        dut.clk = 0;
        dut.eval();
        const uint8_t pending = dut.carrier_pending;
        model.reset();
        for (int c = 0; c < 8; ++c)
            if (pending >> c & 1) model.set_pending(c, settings(c));
        symbol_countdown = -1;
        cycle = 0;
    }

    CarrierSettings settings(int c) const {
        CarrierSettings value;
        value.enable = dut.carrier_enable >> c & 1;
        value.frequency = dut.carrier_frequency[c];
        value.gain = uint16_t(dut.carrier_gain[c / 2] >> (16 * (c % 2)));
        return value;
    }

    void request(int c, bool enable, double hertz, uint16_t gain) {
        dut.carrier_enable = uint8_t((dut.carrier_enable & ~(1u << c)) | (enable ? 1u << c : 0));
        dut.carrier_frequency[c] = flagtail::frequency_word(hertz);
        const uint32_t word = dut.carrier_gain[c / 2];
        const int shift = 16 * (c % 2);
        dut.carrier_gain[c / 2] = (word & ~(0xFFFFu << shift)) | (uint32_t(gain) << shift);
        dut.carrier_pending = uint8_t(dut.carrier_pending | 1u << c);
        model.set_pending(c, settings(c));
    }

    void run(uint64_t cycles) {
        for (uint64_t n = 0; n < cycles; ++n, ++cycle) {
            dut.eval();

            // Carrier FIFO stand-in, a fixed delay after the tick, with an
            // occasional stray strobe that the path must ignore
            dut.symbol_valid = 0;
            if (symbol_countdown == 0) {
                dut.symbol_valid = next_symbols.valid;
                dut.symbol_dibit = next_symbols.dibits;
                dut.symbol_present = next_symbols.present;
            } else if (random() % 1000 == 0) {
                dut.symbol_valid = 1;
                dut.symbol_dibit = uint16_t(random());
                dut.symbol_present = uint8_t(random());
            }
            if (symbol_countdown >= 0) --symbol_countdown;

            if (dut.sample_strobe) {
                const flagtail::Timebase& timebase = model.timebase();
                if (dut.sample_count != timebase.sample_count ||
                    dut.shape_strobe != timebase.shape_strobe ||
                    dut.symbol_tick != timebase.symbol_tick ||
                    dut.slot_boundary != timebase.slot_boundary ||
                    dut.symbol_count != timebase.symbol_count ||
                    (dut.shape_strobe && dut.shape_phase != timebase.shape_phase))
                    ++timebase_mismatches;

                SymbolInput symbols;
                if (dut.symbol_tick && taken_expected) {
                    ++taken_mismatches;
                    taken_expected = 0;
                }
                if (dut.symbol_tick) {
                    symbols.valid = random() % 100 != 0;
                    symbols.dibits = uint16_t(coherent ? (random() & 3) * 0x5555 : random());
                    symbols.present = 0;
                    for (int c = 0; c < 8; ++c)
                        if (random() % 100 >= gap_percent) symbols.present |= uint8_t(1u << c);
                    next_symbols = symbols;
                    symbol_countdown = Baseband::kSymbolDelayCycles - 1;
                }
                const Sample expected = model.step(symbols);
                const Sample actual{signed18(dut.baseband_i), signed18(dut.baseband_q)};
                ++compared;
                if (actual.i || actual.q) ++nonzero;
                if (actual != expected) {
                    if (mismatches < 10)
                        std::printf("mismatch at cycle %llu: rtl %d %d, model %d %d\n",
                                    (unsigned long long)cycle, actual.i, actual.q, expected.i,
                                    expected.q);
                    ++mismatches;
                }
                taken_expected |= model.taken();
            }

            // Settings handshake, pending cleared once taken
            if (dut.carrier_taken) {
                if (dut.carrier_taken != taken_expected) ++taken_mismatches;
                dut.carrier_pending = uint8_t(dut.carrier_pending & ~dut.carrier_taken);
                taken_expected = 0;
            }
            edge();
        }
    }

    uint8_t taken_expected = 0;
};

int32_t signed18(uint32_t value) { return int32_t(value << 14) >> 14; }

uint64_t tick_cycle(uint64_t symbol) { return 400 * ((100 * symbol + 8) / 9); }

uint64_t slot_cycles(double slots) { return uint64_t(slots * 255 * 40e6 * 2 / 18e3); }

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    int failures = 0;

    auto report = [&](const char* name) {
        const bool pass = bench.mismatches == 0 && bench.taken_mismatches == 0 &&
                          bench.timebase_mismatches == 0 && bench.nonzero > bench.compared / 4;
        std::printf("%-4s %-34s %llu samples, %llu nonzero, %llu mismatches, %llu taken and %llu "
                    "timebase mismatches\n",
                    pass ? "ok" : "FAIL", name, (unsigned long long)bench.compared,
                    (unsigned long long)bench.nonzero, (unsigned long long)bench.mismatches,
                    (unsigned long long)bench.taken_mismatches,
                    (unsigned long long)bench.timebase_mismatches);
        if (!pass) ++failures;
        bench.compared = bench.nonzero = bench.mismatches = 0;
        bench.taken_mismatches = bench.timebase_mismatches = 0;
    };

    // Eight carriers requested during reset, various frequencies and gains
    const double frequencies[8] = {-2.4e6, -1.0e6, -0.35e6, 0.025e6, 0.6e6, 1.2e6, 1.85e6, 2.45e6};
    const uint16_t gains[8] = {0x8000, 0x7000, 0xFFFF, 0x4000, 0x8000, 0x9000, 0x2000, 0x8000};
    bench.dut.reset = 1;
    for (int c = 0; c < 8; ++c) bench.request(c, true, frequencies[c], gains[c]);
    bench.reset(4);

    // First slot drains and switches, the second plays
    const uint64_t boundary = tick_cycle(2 * 255);
    bench.run(boundary);

    // Carrier 1 moves from -1 MHz to +1 MHz, raised in the boundary tick
    // cycle, so it is taken there; carrier 5 is disabled one cycle later, so
    // it is taken a slot later
    bench.request(1, true, 1.0e6, 0x8000);
    bench.run(1);
    bench.request(5, false, 1.2e6, 0x8000);
    bench.run(slot_cycles(2.3));
    report("eight carriers with gaps and a move");

    // Reset in mid-traffic, then the same again
    bench.run(12345);
    for (int c = 0; c < 8; ++c) bench.request(c, true, frequencies[c], gains[c]);
    bench.reset(3);
    bench.run(slot_cycles(1.6));
    report("after a reset in mid-traffic");

    // Eight equal carriers on one frequency at full gain saturate the sum
    for (int c = 0; c < 8; ++c) bench.request(c, true, 0.0, 0xFFFF);
    bench.coherent = true;
    bench.gap_percent = 0;
    bench.reset(2);
    bench.run(slot_cycles(1.5));
    const uint64_t saturations = bench.model.saturations();
    report("eight carriers at full gain");
    std::printf("%-4s %-34s %llu saturated words in the model\n", saturations ? "ok" : "FAIL",
                "saturation exercised", (unsigned long long)saturations);
    if (!saturations) ++failures;

    std::printf("baseband_unit: %d passed, %d failed\n", 4 - failures, failures);

#if VM_COVERAGE
    const std::string coverage = Verilated::commandArgsPlusMatch("coverage=");
    if (!coverage.empty())
        Verilated::threadContextp()->coveragep()->write(coverage.substr(std::strlen("+coverage=")).c_str());
#endif
    return failures ? 1 : 0;
}
