// ============================================================================
// chain_tb.cpp
// Observation receiver and alignment against the model
// ============================================================================
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <vector>

#include "Vobservation_chain_unit.h"
#include "verilated.h"

#include "flagtail/channel.hpp"
#include "flagtail/observation.hpp"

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

constexpr int kCrossingLatency = ObservationFormat::kCrossingLatency;
constexpr int kReceiverLatency = 14;
constexpr int kAlignmentLatency = 28;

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

uint32_t mask(int32_t value, int bits) { return uint32_t(value) & ((1u << bits) - 1u); }

int32_t sign_extend(uint32_t value, int bits) { return int32_t(value << (32 - bits)) >> (32 - bits); }

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vobservation_chain_unit> dut{new Vobservation_chain_unit{context.get()}};
    uint64_t cycle = 0;

    void tick() {
        dut->clk_sample = 0;
        dut->eval();
        dut->clk_sample = 1;
        dut->eval();
        ++cycle;
    }
};

// Synthetic IF: two tones near 20 MHz with an image, noise and now and then
// a full-scale word
int32_t if_word(uint64_t n, uint32_t& state) {
    if (next_random(state) % 97 == 0) return random_part(state, 14);
    const double t = double(n);
    const double value = 3000.0 * std::cos(2.0 * M_PI * 0.2531 * t) + 2200.0 * std::sin(2.0 * M_PI * 0.2417 * t + 0.4) +
                         400.0 * std::cos(2.0 * M_PI * 0.2705 * t) + random_part(state, 6);
    return int32_t(saturate(std::lround(value), 14));
}

void set_iq(Bench& bench, ObservationReceiver& model, const Sample& direct, const Sample& image) {
    ObservationSettings settings = model.settings();
    settings.iq_direct = direct;
    settings.iq_image = image;
    model.set_settings(settings);
    bench.dut->iq_direct_i = mask(direct.i, 18);
    bench.dut->iq_direct_q = mask(direct.q, 18);
    bench.dut->iq_image_i = mask(image.i, 18);
    bench.dut->iq_image_q = mask(image.q, 18);
}

// ----------------------------------------------------------------------------
// Receiver
// ----------------------------------------------------------------------------

// Words of a synthetic IF, or of the model's observation channel driven by
// eight tones of an amplifier output at half of full scale
void test_receiver(bool from_channel) {
    Bench bench;
    ObservationReceiver model;
    ObservationChannel channel;
    uint32_t state = 77;

    bench.dut->reset_sample = 1;
    bench.tick();
    bench.tick();
    bench.dut->reset_sample = 0;
    set_iq(bench, model, Sample{65536, 0}, Sample{0, 0});

    const uint64_t cycles = 40000;
    const uint64_t restart_at = 21001;
    std::vector<AdcWord> words;
    std::deque<Sample> expected;
    uint64_t compared = 0;
    uint64_t misses = 0;
    uint64_t misplaced = 0;
    uint64_t skip_until = 0;
    uint64_t saturated = 0;

    for (uint64_t t = 0; t < cycles; ++t) {
        const bool strobe = t % 2 == 0;

        // Settings change in the cycle after a strobe, as the event bridge does
        if (t == 8001) set_iq(bench, model, Sample{63012, -2411}, Sample{-1502, 933});
        if (t == 15001) set_iq(bench, model, Sample{131071, 131071}, Sample{131071, -131072});
        if (t == 15601) set_iq(bench, model, Sample{64411, 380}, Sample{211, -77});

        // Crossing restart: the model drops its crossing, the unit sees no
        // words for the latency and a restart pulse before the first new one
        if (t == restart_at) {
            model.restart();
            skip_until = restart_at + kCrossingLatency;
        }

        AdcWord word;
        if (from_channel) {
            Complex output = 0.0;
            for (int tone = 0; tone < 8; ++tone)
                output += std::polar(0.0625, 2.0 * M_PI * (0.0031 * (tone - 3.5) * double(t) + 0.7 * tone));
            int32_t value = 0;
            uint8_t count = 0;
            channel.step(output, value, count);
            word.value = value;
            word.count = count;
        } else {
            word.value = if_word(t, state);
            word.count = uint8_t(t & 15);
        }
        words.push_back(word);
        Sample corrected;
        if (model.step(word, strobe, corrected)) {
            expected.push_back(corrected);
            if (corrected.i == 32767 || corrected.i == -32768 || corrected.q == 32767 || corrected.q == -32768)
                ++saturated;
        }

        const bool crossing_live = t >= uint64_t(kCrossingLatency) && (t < restart_at || t >= skip_until);
        bench.dut->word_valid = crossing_live;
        if (crossing_live) {
            bench.dut->word_sample = mask(words[t - kCrossingLatency].value, 14);
            bench.dut->word_count = words[t - kCrossingLatency].count & 15;
        }
        bench.dut->restart = t + 1 == skip_until;
        bench.dut->sample_strobe = strobe;
        bench.tick();

        // The output seen after this edge is valid in the next cycle and
        // belongs to the strobe kReceiverLatency cycles before that
        if (bench.dut->corrected_valid) {
            const uint64_t source = t + 1 - kReceiverLatency;
            if (source % 2 != 0) ++misplaced;
            const bool counted = source >= uint64_t(kCrossingLatency) && (source < restart_at || source >= skip_until);
            if (counted && !expected.empty()) {
                const Sample want = expected.front();
                expected.pop_front();
                const Sample got{sign_extend(bench.dut->corrected_i, 16), sign_extend(bench.dut->corrected_q, 16)};
                if (got != want) {
                    if (misses < 5)
                        std::printf("       strobe %llu: rtl (%d, %d) model (%d, %d)\n", (unsigned long long)source,
                                    got.i, got.q, want.i, want.q);
                    ++misses;
                }
                ++compared;
            }
        }
    }
    const char* source = from_channel ? "channel words" : "synthetic IF";
    char what[120];
    std::snprintf(what, sizeof what, "%s: receiver outputs compared", source);
    check(compared > 19000, what, double(compared));
    std::snprintf(what, sizeof what, "%s: output equals the model, settings changes, restart", source);
    check(misses == 0, what, double(misses));
    std::snprintf(what, sizeof what, "%s: output in phase with sample_strobe", source);
    check(misplaced == 0, what, double(misplaced));
    if (!from_channel) check(saturated > 0, "synthetic IF: I/Q correction saturates on some outputs", double(saturated));
#if VM_COVERAGE
    bench.context->coveragep()->write(from_channel ? "coverage_channel.dat" : "coverage_receiver.dat");
#endif
}

// ----------------------------------------------------------------------------
// Alignment
// ----------------------------------------------------------------------------

struct AlignmentStep {
    uint64_t sample;
    uint32_t delay;
    uint32_t fraction;
    Sample   gain;
};

void test_alignment() {
    Bench bench;
    Alignment model;
    uint32_t state = 4242;

    const std::vector<AlignmentStep> plan = {
        {0, 0, 0, {4096, 0}},
        {3000, 1, 32768, {4100, -37}},
        {6000, 57, 65535, {-4000, 3000}},
        {9000, 1023, 12345, {131071, -131072}},
        {12000, 1022, 40000, {5000, 200}},
        {15000, 300, 1, {4096, 4096}},
    };
    const uint64_t samples = 24000;
    const uint64_t reset_at = 18000;

    bench.dut->reset_sample = 1;
    bench.tick();
    bench.dut->reset_sample = 0;

    std::deque<AlignedSample> expected;
    uint64_t compared = 0;
    uint64_t misses = 0;
    uint64_t misplaced = 0;
    size_t next_plan = 0;
    uint64_t strobe_parity = 0;
    ObservationSettings settings;

    for (uint64_t k = 0; k < samples; ++k) {
        if (next_plan < plan.size() && plan[next_plan].sample == k) {
            settings.delay = plan[next_plan].delay;
            settings.fraction = plan[next_plan].fraction;
            settings.gain = plan[next_plan].gain;
            model.set_settings(settings);
            bench.dut->delay = settings.delay;
            bench.dut->fraction = settings.fraction;
            bench.dut->gain_i = mask(settings.gain.i, 18);
            bench.dut->gain_q = mask(settings.gain.q, 18);
            ++next_plan;
        }

        // Reset of the unit alone; the first strobe after it carries a sample
        if (k == reset_at) {
            bench.dut->reset_sample = 1;
            bench.dut->in_valid = 0;
            bench.tick();
            bench.tick();
            bench.dut->reset_sample = 0;
            model.reset();
            expected.clear();
        }

        Sample u{random_part(state, 18), random_part(state, 18)};
        Sample x{random_part(state, 16), random_part(state, 16)};
        Sample corrected{random_part(state, 16), random_part(state, 16)};
        if (next_random(state) % 5 == 0) corrected = Sample{(k & 1) ? 32767 : -32768, (k & 2) ? 32767 : -32768};
        expected.push_back(model.step(u, x, corrected));

        for (int phase = 0; phase < 2; ++phase) {
            bench.dut->in_valid = phase == 0;
            bench.dut->u_i = mask(u.i, 18);
            bench.dut->u_q = mask(u.q, 18);
            bench.dut->x_i = mask(x.i, 16);
            bench.dut->x_q = mask(x.q, 16);
            bench.dut->observation_i = mask(corrected.i, 16);
            bench.dut->observation_q = mask(corrected.q, 16);
            if (phase == 0) strobe_parity = bench.cycle % 2;
            bench.tick();
            if (bench.dut->aligned_valid) {
                if (bench.cycle % 2 != strobe_parity) ++misplaced;
                if (!expected.empty()) {
                    const AlignedSample want = expected.front();
                    expected.pop_front();
                    const Sample got_u{sign_extend(bench.dut->aligned_u_i, 18), sign_extend(bench.dut->aligned_u_q, 18)};
                    const Sample got_x{sign_extend(bench.dut->aligned_x_i, 16), sign_extend(bench.dut->aligned_x_q, 16)};
                    const Sample got_y{sign_extend(bench.dut->aligned_y_i, 18), sign_extend(bench.dut->aligned_y_q, 18)};
                    if (got_u != want.u || got_x != want.x || got_y != want.y) {
                        if (misses < 5)
                            std::printf("       sample %llu: rtl u (%d, %d) y (%d, %d) model u (%d, %d) y (%d, %d)\n",
                                        (unsigned long long)(k - kAlignmentLatency / 2), got_u.i, got_u.q, got_y.i,
                                        got_y.q, want.u.i, want.u.q, want.y.i, want.y.q);
                        ++misses;
                    }
                    ++compared;
                }
            }
        }
    }
    check(compared > samples - 100, "alignment outputs compared", double(compared));
    check(misses == 0, "alignment output equals the model, all delays, fractions, gains, reset", double(misses));
    // The last output seen left the input 28 cycles before the final edge
    check(expected.size() == kAlignmentLatency / 2 - 1, "alignment latency 28 cycles", double(expected.size()));
    check(misplaced == 0, "alignment output in phase with its input strobe", double(misplaced));
#if VM_COVERAGE
    bench.context->coveragep()->write("coverage_alignment.dat");
#endif
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    test_receiver(false);
    test_receiver(true);
    test_alignment();
    std::printf("%s: %d failure(s)\n", failures ? "FAILED" : "passed", failures);
    return failures ? 1 : 0;
}
