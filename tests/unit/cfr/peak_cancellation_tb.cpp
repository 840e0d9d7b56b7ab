// ============================================================================
// peak_cancellation_tb.cpp
// Verilator testbench of peak_cancellation against the model
// ============================================================================
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vpeak_cancellation.h"
#include "cfr_pulse.h"
#include "flagtail/peak_cancellation.hpp"
#include "verilated.h"

#ifndef PULSE_LENGTH
#define PULSE_LENGTH 128
#endif
#ifndef GENERATORS
#define GENERATORS 4
#endif

using flagtail::Sample;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const char* name)
{
    std::printf("%s: %s\n", condition ? "PASS" : "FAIL", name);
    (condition ? passed : failed)++;
}

// ----------------------------------------------------------------------------
// Stimulus: eight drifting carriers near -14 dBFS rms
// ----------------------------------------------------------------------------

class Composite {
public:
    explicit Composite(unsigned seed) : random_(seed)
    {
        const double spread[8] = {-2.475e6, -1.8e6, -1.125e6, -0.425e6, 0.275e6, 0.95e6, 1.7e6, 2.475e6};
        std::uniform_real_distribution<double> phase(0.0, 2 * M_PI);
        for (int k = 0; k < 8; k++) {
            step_[k] = 2 * M_PI * spread[k] / 40e6;
            phase_[k] = phase(random_);
            state_[k] = std::polar(1.0, phase(random_));
            target_[k] = state_[k];
        }
    }

    Sample next()
    {
        std::normal_distribution<double> normal(0.0, 1.0);
        std::complex<double> sum;
        for (int k = 0; k < 8; k++) {
            if (count_ % 2222 == 0)
                target_[k] = std::complex<double>(normal(random_), normal(random_)) * M_SQRT1_2;
            state_[k] += (target_[k] - state_[k]) * 0.002;
            phase_[k] += step_[k];
            sum += state_[k] * std::polar(1.0, phase_[k]);
        }
        count_++;
        const double scale = 131071.0 * std::pow(10.0, -14.0 / 20.0) / std::sqrt(8.0);
        return Sample{static_cast<int32_t>(flagtail::saturate(std::lround(sum.real() * scale), 18)),
                      static_cast<int32_t>(flagtail::saturate(std::lround(sum.imag() * scale), 18))};
    }

private:
    std::mt19937 random_;
    double step_[8];
    double phase_[8];
    std::complex<double> state_[8];
    std::complex<double> target_[8];
    uint64_t count_ = 0;
};

// ----------------------------------------------------------------------------
// Clocks: clk_sample 80 MHz, clk_ctl 50 MHz, in 1.25 ns ticks
// ----------------------------------------------------------------------------

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vpeak_cancellation> top;
    uint64_t tick = 0;

    Bench() : context(new VerilatedContext), top(new Vpeak_cancellation(context.get())) {}

    // Advances to the next rising edge of either clock; returns which rose
    void advance(bool& sample_edge, bool& control_edge)
    {
        sample_edge = control_edge = false;
        while (!sample_edge && !control_edge) {
            tick++;
            if (tick % 5 == 0) {
                top->clk_sample = !top->clk_sample;
                sample_edge = top->clk_sample;
            }
            if (tick % 8 == 0) {
                top->clk_ctl = !top->clk_ctl;
                control_edge = top->clk_ctl;
            }
            top->eval();
        }
    }
};

struct PulseWrite {
    int bank;
    int index;
    int32_t i;
    int32_t q;
};

std::vector<PulseWrite> pulse_writes(int bank, const std::vector<cfr_carrier_t>& carriers, cfr_window_t window)
{
    std::vector<int32_t> taps_i(PULSE_LENGTH), taps_q(PULSE_LENGTH);
    if (cfr_pulse_compute(carriers.data(), static_cast<int>(carriers.size()), PULSE_LENGTH, window,
                          taps_i.data(), taps_q.data()) != CFR_PULSE_OK) {
        std::fprintf(stderr, "error: pulse computation failed\n");
        std::exit(1);
    }
    std::vector<PulseWrite> writes;
    for (int tap = 0; tap < PULSE_LENGTH; tap++)
        writes.push_back({bank, tap, taps_i[tap], taps_q[tap]});
    return writes;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Bench bench;
    auto& top = *bench.top;

    flagtail::PeakCancellationConfig config;
    config.pulse_length = PULSE_LENGTH;
    config.generators = GENERATORS;
    auto model = std::make_unique<flagtail::PeakCancellation>(config);
    const int latency = model->latency_samples();

    // Pulses: bank 0 spread carriers, bank 1 a clustered set with a Blackman window
    const std::vector<cfr_carrier_t> spread = {{-2475000, 16384}, {-1800000, 16384}, {-1125000, 16384},
                                               {-425000, 16384}, {275000, 16384}, {950000, 16384},
                                               {1700000, 16384}, {2475000, 16384}};
    const std::vector<cfr_carrier_t> clustered = {{1500000, 16384}, {1625000, 12000}, {1750000, 16384},
                                                  {1850000, 16384}, {2000000, 20000}, {2150000, 16384},
                                                  {2300000, 16384}, {2475000, 16384}};
    std::deque<PulseWrite> pending;
    for (const auto& write : pulse_writes(0, spread, CFR_WINDOW_HANN))
        pending.push_back(write);
    for (const auto& write : pulse_writes(1, clustered, CFR_WINDOW_BLACKMAN))
        pending.push_back(write);

    // Indices past the pulse must not alias onto its first taps
    for (int index = PULSE_LENGTH; index < PULSE_LENGTH + 4 && index < 1024; index++)
        for (int bank = 0; bank < 2; bank++)
            pending.push_back({bank, index, 131071, -131072});

    // Schedule in samples
    const int64_t bank_swap = 12000;
    const int64_t threshold_change = 20000;
    const int64_t rewrite_bank = 26000;
    const int64_t swap_back = 34000;
    const int64_t reset_at = 42000;
    const int64_t quiet_start = 48000;
    const int64_t quiet_end = 52000;
    const int64_t loud_start = 53000;
    const int64_t loud_end = 55000;
    const int64_t end_sample = 56000;
    const uint32_t threshold_low = static_cast<uint32_t>(131071 * std::pow(10.0, (-14.0 + 5.0) / 20.0));
    const uint32_t threshold_high = static_cast<uint32_t>(131071 * std::pow(10.0, (-14.0 + 6.0) / 20.0));

    Composite stimulus(7);
    std::deque<Sample> expected;
    std::deque<int64_t> expected_cycle;
    std::deque<int64_t> input_edges;
    std::deque<Sample> rtl_outputs;
    std::deque<int64_t> rtl_cycles;

    int64_t cycle = 0;
    int64_t sample = 0;
    int64_t stream_sample = 0;
    bool phase = false;
    uint32_t threshold = threshold_low;
    int bank_select = 0;
    uint64_t mismatches = 0;
    uint64_t unmatched = 0;
    uint64_t compared = 0;
    uint64_t latency_errors = 0;
    uint64_t bank_state_errors = 0;
    uint64_t rtl_detected = 0;
    uint64_t rtl_dropped = 0;
    uint64_t model_detected = 0;
    uint64_t model_dropped = 0;
    uint64_t write_while_in_use = 0;
    bool rewrite_done = false;
    int64_t reset_cycles = 0;
    int64_t stream_start_cycle = -1;
    bool reset_checked = false;
    uint64_t first_after_reset_ok = 0;
    uint64_t saturated = 0;
    uint64_t detected_at_swap = 0;
    uint64_t detected_at_swap_back = 0;

    // Pairs the outputs seen so far with the model in order
    auto compare = [&]() {
        while (!rtl_outputs.empty() && !expected.empty()) {
            const Sample got = rtl_outputs.front();
            const Sample want = expected.front();
            if (got != want) {
                if (mismatches < 5)
                    std::printf("mismatch at output %llu: rtl (%d, %d) model (%d, %d)\n",
                                static_cast<unsigned long long>(compared), got.i, got.q, want.i, want.q);
                mismatches++;
            }
            if (rtl_cycles.front() != expected_cycle.front() + 2 * latency - 1) {
                if (latency_errors < 3)
                    std::printf("latency: output %llu after edge %lld, expected %lld\n",
                                static_cast<unsigned long long>(compared), static_cast<long long>(rtl_cycles.front()),
                                static_cast<long long>(expected_cycle.front() + 2 * latency - 1));
                latency_errors++;
            }
            rtl_outputs.pop_front();
            rtl_cycles.pop_front();
            expected.pop_front();
            expected_cycle.pop_front();
            compared++;
        }
    };

    top.reset_sample = 1;
    top.in_valid = 0;
    top.threshold = threshold;
    top.pulse_bank_select = 0;
    top.pulse_write = 0;

    while (sample < end_sample) {
        bool sample_edge, control_edge;
        bench.advance(sample_edge, control_edge);

        // --------------------------------------------------------------------
        // Control domain: pulse writes, only into a bank out of use
        // --------------------------------------------------------------------
        if (control_edge) {
            top.pulse_write = 0;
            if (sample >= rewrite_bank && !rewrite_done) {
                for (const auto& write : pulse_writes(0, clustered, CFR_WINDOW_HANN))
                    pending.push_back(write);
                rewrite_done = true;
            }
            if (!pending.empty()) {
                const PulseWrite write = pending.front();
                pending.pop_front();
                if ((top.pulse_bank_in_use >> write.bank) & 1)
                    write_while_in_use++;
                top.pulse_write = 1;
                top.pulse_bank = write.bank;
                top.pulse_index = write.index;
                top.pulse_i = write.i & 0x3FFFF;
                top.pulse_q = write.q & 0x3FFFF;
                model->write_pulse(write.bank, write.index, write.i, write.q);
            }
        }

        if (!sample_edge)
            continue;
        cycle++;

        // --------------------------------------------------------------------
        // Outputs of the edge just taken
        // --------------------------------------------------------------------
        if (top.out_valid) {
            rtl_outputs.push_back(Sample{(static_cast<int32_t>(top.out_i) << 14) >> 14,
                                         (static_cast<int32_t>(top.out_q) << 14) >> 14});
            rtl_cycles.push_back(cycle);
        }
        const bool strobe_sampled = top.in_valid && !top.reset_sample;
        rtl_detected += top.peak_detected;
        rtl_dropped += top.peak_dropped;
        if (strobe_sampled) {
            const unsigned want = (model->bank_in_use(0) ? 1u : 0u) | (model->bank_in_use(1) ? 2u : 0u);
            if (top.pulse_bank_in_use != want) {
                if (bank_state_errors < 3)
                    std::printf("bank state after edge %lld: rtl %u model %u\n", static_cast<long long>(cycle),
                                static_cast<unsigned>(top.pulse_bank_in_use), want);
                bank_state_errors++;
            }
        }

        // --------------------------------------------------------------------
        // Reset in mid-traffic, then a fresh model with the same pulse RAM
        // --------------------------------------------------------------------
        if (sample == reset_at && !reset_checked && reset_cycles == 0) {
            reset_cycles = 7;
            top.reset_sample = 1;
            top.in_valid = 0;
            model_detected += model->counts().detected;
            model_dropped += model->counts().dropped;
            auto fresh = std::make_unique<flagtail::PeakCancellation>(config);
            for (int bank = 0; bank < 2; bank++)
                for (int tap = 0; tap < PULSE_LENGTH; tap++) {
                    const Sample p = model->read_pulse(bank, tap);
                    fresh->write_pulse(bank, tap, p.i, p.q);
                }
            model = std::move(fresh);
            compare();
            unmatched += rtl_outputs.size() + expected.size();
            rtl_outputs.clear();
            rtl_cycles.clear();
            expected.clear();
            expected_cycle.clear();
            input_edges.clear();
            stream_sample = 0;
            continue;
        }
        if (reset_cycles > 0) {
            if (--reset_cycles != 0)
                continue;
            top.reset_sample = 0;
            phase = false;
            reset_checked = true;
        }

        // --------------------------------------------------------------------
        // Sample domain inputs for the next edge
        // --------------------------------------------------------------------
        if (stream_start_cycle < 0) {
            if (!pending.empty())
                continue;
            top.reset_sample = 0;
            stream_start_cycle = cycle;
        }

        phase = !phase;
        top.in_valid = phase;
        if (!phase)
            continue;

        if (sample == bank_swap) {
            bank_select = 1;
            detected_at_swap = model->counts().detected;
        }
        if (sample == swap_back) {
            bank_select = 0;
            detected_at_swap_back = model->counts().detected;
        }
        if (sample == threshold_change)
            threshold = threshold_high;

        Sample in = stimulus.next();

        // A quiet stretch with a tiny threshold reaches the smallest exponents
        if (sample >= quiet_start && sample < quiet_end) {
            in.i >>= 8 + (sample / 500) % 8;
            in.q >>= 8 + (sample / 500) % 8;
            threshold = 1 + (sample / 250) % 3;
        } else if (sample == quiet_end) {
            threshold = threshold_high;
        }

        // A loud stretch with a low threshold drives the output into saturation
        if (sample >= loud_start && sample < loud_end) {
            in.i = static_cast<int32_t>(flagtail::saturate(int64_t{in.i} * 4, 18));
            in.q = static_cast<int32_t>(flagtail::saturate(int64_t{in.q} * 4, 18));
            threshold = 2000;
        } else if (sample == loud_end) {
            threshold = threshold_high;
        }
        top.in_i = in.i & 0x3FFFF;
        top.in_q = in.q & 0x3FFFF;
        top.threshold = threshold;
        top.pulse_bank_select = bank_select;

        // The first strobe after a reset is driven in the first cycle it can be
        if (reset_checked && stream_sample == 0)
            first_after_reset_ok++;

        const uint64_t saturated_before = model->counts().saturated;
        const Sample out = model->step(in, threshold, bank_select);
        saturated += model->counts().saturated - saturated_before;
        input_edges.push_back(cycle + 1);
        if (stream_sample >= latency) {
            expected.push_back(out);
            expected_cycle.push_back(input_edges.front());
            input_edges.pop_front();
        }
        compare();
        stream_sample++;
        sample++;
    }

    // Let the pipeline drain without new samples counted by the model
    model_detected += model->counts().detected;
    model_dropped += model->counts().dropped;

    std::printf("saturated outputs %llu\n", static_cast<unsigned long long>(saturated));
    std::printf("samples %lld compared %llu latency %d cycles, peaks rtl %llu/%llu model %llu/%llu\n",
                static_cast<long long>(sample), static_cast<unsigned long long>(compared), 2 * latency,
                static_cast<unsigned long long>(rtl_detected), static_cast<unsigned long long>(rtl_dropped),
                static_cast<unsigned long long>(model_detected), static_cast<unsigned long long>(model_dropped));

    check(compared > 40000, "more than 40000 outputs compared");
    check(mismatches == 0, "every output equals the model bit for bit");
    check(unmatched <= 1, "outputs in flight at the reset are at most one");
    check(latency_errors == 0, "every output leaves after the model latency");
    check(bank_state_errors == 0, "pulse bank state equals the model");
    check(write_while_in_use == 0, "no pulse write hit a bank in use");
    check(model_dropped > 0, "stimulus exhausts the generator pool");
    check(detected_at_swap > 20 && detected_at_swap_back > detected_at_swap + 20,
          "peaks cancelled with each bank before and after the swap");
    check(rtl_detected + 8 >= model_detected && rtl_detected <= model_detected, "detected peaks match the model");
    check(rtl_dropped <= model_dropped && rtl_dropped + 8 >= model_dropped, "dropped peaks match the model");
    check(first_after_reset_ok == 1, "stream restarts in the first cycle after reset");
    check(saturated > 0, "output saturation is exercised");

#if VM_COVERAGE
    bench.context->coveragep()->write("peak_cancellation_coverage.dat");
#endif

    std::printf("peak cancellation testbench: %d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
