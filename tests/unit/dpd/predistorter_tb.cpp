// ============================================================================
// predistorter_tb.cpp
// Predistorter RTL against the bit-exact model
// ============================================================================
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vpredistorter.h"
#include "flagtail/predistorter.hpp"
#include "lut_address.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using flagtail::Predistorter;
using flagtail::Sample;

namespace {

// ----------------------------------------------------------------------------
// Clocks, in picoseconds
// ----------------------------------------------------------------------------

// The control clock runs 0.03% slow so that its phase against the sample
// clock drifts through every value
constexpr uint64_t kSampleHalfPeriod = 6250;
constexpr uint64_t kControlHalfPeriod = 10003;

struct Expected {
    uint64_t cycle;
    Sample value;
    int input_index;
};

struct Write {
    int bank;
    int tap;
    int entry;
    int32_t i;
    int32_t q;
};

int32_t sign_extend(uint32_t value, int bits) {
    const uint32_t mask = (1u << bits) - 1u;
    value &= mask;
    return (value & (1u << (bits - 1))) ? static_cast<int32_t>(value) - static_cast<int32_t>(1u << bits)
                                        : static_cast<int32_t>(value);
}

class Bench {
public:
    Bench(int taps, uint32_t seed, bool inject_fault)
        : taps_(taps), model_(taps), random_(seed), inject_fault_(inject_fault) {
        dut_.clk_sample = 0;
        dut_.clk_ctl = 0;
        dut_.reset_sample = 1;
        dut_.reset_ctl = 1;
        dut_.in_valid = 0;
        dut_.table_write = 0;
        dut_.table_read = 0;
        dut_.eval();
    }

    // ------------------------------------------------------------------------
    // Simulation kernel
    // ------------------------------------------------------------------------

    // Advance to the next clock edge of either domain
    void advance() {
        const uint64_t next = std::min(next_sample_edge_, next_control_edge_);
        if (next == next_sample_edge_) {
            dut_.clk_sample = !dut_.clk_sample;
            next_sample_edge_ += kSampleHalfPeriod;
            dut_.eval();
            if (dut_.clk_sample) after_sample_edge();
        }
        if (next == next_control_edge_) {
            dut_.clk_ctl = !dut_.clk_ctl;
            next_control_edge_ += kControlHalfPeriod;
            dut_.eval();
            if (dut_.clk_ctl) after_control_edge();
        }
    }

    void run_sample_cycles(uint64_t cycles) {
        const uint64_t stop = sample_cycle_ + cycles;
        while (sample_cycle_ < stop) advance();
    }

    void run_control_cycles(uint64_t cycles) {
        const uint64_t stop = control_cycle_ + cycles;
        while (control_cycle_ < stop) advance();
    }

    // ------------------------------------------------------------------------
    // Sample domain
    // ------------------------------------------------------------------------

    void after_sample_edge() {
        ++sample_cycle_;

        if (dut_.out_valid) {
            const Sample got{sign_extend(dut_.out_i, 16), sign_extend(dut_.out_q, 16)};
            if (expected_.empty()) {
                fail("output strobe with no sample in flight");
            } else {
                const Expected want = expected_.front();
                expected_.pop_front();
                if (want.cycle != sample_cycle_)
                    fail("output strobe at cycle " + std::to_string(sample_cycle_) + ", expected " +
                         std::to_string(want.cycle));
                if (got != want.value)
                    fail("sample " + std::to_string(want.input_index) + " got (" + std::to_string(got.i) +
                         ", " + std::to_string(got.q) + ") expected (" + std::to_string(want.value.i) +
                         ", " + std::to_string(want.value.q) + ")");
                ++outputs_checked_;
            }
        } else if (!expected_.empty() && expected_.front().cycle == sample_cycle_) {
            fail("missing output strobe at cycle " + std::to_string(sample_cycle_));
            expected_.pop_front();
        }

        if (sample_reset_request_ > 0) {
            dut_.reset_sample = 1;
            dut_.in_valid = 0;
            --sample_reset_request_;
            phase_ = 0;
            expected_.clear();
            model_.reset();
            return;
        }
        dut_.reset_sample = 0;

        if (pending_bank_ >= 0 && bank_change_cycle_ <= sample_cycle_) {
            bank_ = pending_bank_;
            pending_bank_ = -1;
            dut_.table_bank_select = bank_;
            last_swap_cycle_ = sample_cycle_;
        }

        if (!streaming_) {
            dut_.in_valid = 0;
            return;
        }

        // The stream is valid on every second cycle, from the first cycle
        // after the sample reset is released
        dut_.in_valid = phase_ == 0;
        if (phase_ == 0) {
            const Sample input = next_input();
            dut_.in_i = static_cast<uint32_t>(input.i) & 0x3ffff;
            dut_.in_q = static_cast<uint32_t>(input.q) & 0x3ffff;
            // The injected fault applies a swap one sample late
            int model_bank = bank_;
            if (inject_fault_ && sample_cycle_ - last_swap_cycle_ < 2) model_bank = 1 - bank_;
            if (!bank_per_input_.empty() && model_bank != bank_per_input_.back()) inputs_since_swap_ = 0;
            bank_per_input_.push_back(model_bank);
            inputs_.push_back(input);
            const Sample operand{Predistorter::operand(input.i), Predistorter::operand(input.q)};
            const int64_t square = int64_t{operand.i} * operand.i + int64_t{operand.q} * operand.q;
            rom_words_read_.at(lut_rom_index(lut_power(static_cast<uint64_t>(square)))) = true;
            expected_.push_back({sample_cycle_ + Predistorter::kLatencyCycles,
                                 model_.step(input, model_bank), input_index_++});
            if (inputs_since_swap_ < taps_) {
                ++swap_outputs_;
                if (mixtures_all_differ(inputs_.size() - 1)) ++swap_outputs_distinct_;
            }
            ++inputs_since_swap_;
        }
        phase_ ^= 1;
    }

    Sample next_input() {
        // The sweep walks the I part over every even value, so that every
        // ROM word is read
        if (sweep_next_ < 131072) {
            const Sample input{sweep_next_ * (sweep_next_ % 4 == 0 ? 1 : -1), (sweep_next_ / 2) % 3 - 1};
            sweep_next_ += 2;
            return input;
        }
        std::uniform_int_distribution<int> kind(0, 99);
        std::uniform_int_distribution<int32_t> full(-131072, 131071);
        std::normal_distribution<double> normal(0.0, 131071.0 * 0.2 / std::sqrt(2.0));
        const int choice = kind(random_);
        if (choice < 3) {
            const int32_t corner[] = {-131072, 131071, 0, -1};
            std::uniform_int_distribution<int> pick(0, 3);
            return Sample{corner[pick(random_)], corner[pick(random_)]};
        }
        if (choice < 40) return Sample{full(random_), full(random_)};
        auto clip = [](double value) {
            return static_cast<int32_t>(std::fmax(-131072.0, std::fmin(131071.0, std::round(value))));
        };
        return Sample{clip(normal(random_)), clip(normal(random_))};
    }

    // ------------------------------------------------------------------------
    // Control domain
    // ------------------------------------------------------------------------

    void after_control_edge() {
        ++control_cycle_;

        if (dut_.table_read_valid) {
            const uint64_t data = dut_.table_read_data;
            const Sample got{sign_extend(static_cast<uint32_t>(data & 0x3ffff), 18),
                             sign_extend(static_cast<uint32_t>((data >> 18) & 0x3ffff), 18)};
            if (reads_.empty()) {
                fail("table read data with no read pending");
            } else {
                const Sample want = reads_.front();
                reads_.pop_front();
                if (got != want)
                    fail("table read got (" + std::to_string(got.i) + ", " + std::to_string(got.q) +
                         ") expected (" + std::to_string(want.i) + ", " + std::to_string(want.q) + ")");
                ++reads_checked_;
            }
        }

        dut_.table_write = 0;
        dut_.table_read = 0;
        if (control_reset_request_ > 0) {
            dut_.reset_ctl = 1;
            --control_reset_request_;
            control_reset_released_ = true;
        } else {
            dut_.reset_ctl = 0;
        }

        // At most one access every second cycle, as on the register bus, and
        // one in the first cycle after a control reset ends
        const bool first_after_reset = !dut_.reset_ctl && control_reset_released_;
        if (first_after_reset) control_reset_released_ = false;
        if (control_cycle_ % 2 != 0 && !first_after_reset) return;
        if (!writes_.empty()) {
            const Write write = writes_.front();
            writes_.pop_front();
            dut_.table_write = 1;
            dut_.table_bank = write.bank;
            dut_.table_tap = write.tap;
            dut_.table_entry = write.entry;
            dut_.table_i = static_cast<uint32_t>(write.i) & 0x3ffff;
            dut_.table_q = static_cast<uint32_t>(write.q) & 0x3ffff;
            if (!dut_.reset_ctl) {
                model_.write_table(write.bank, write.tap, write.entry, Sample{write.i, write.q});
                ++writes_done_;
            } else {
                ignored_writes_.push_back(write);
            }
        } else if (!read_requests_.empty()) {
            const Write read = read_requests_.front();
            read_requests_.pop_front();
            dut_.table_read = 1;
            dut_.table_bank = read.bank;
            dut_.table_tap = read.tap;
            dut_.table_entry = read.entry;
            if (!dut_.reset_ctl) reads_.push_back(model_.read_table(read.bank, read.tap, read.entry));
        }
    }

    // ------------------------------------------------------------------------
    // Test steps
    // ------------------------------------------------------------------------

    void queue_table(int bank, bool near_unity) {
        std::uniform_int_distribution<int32_t> full(-65536, 65535);
        std::uniform_int_distribution<int32_t> small(-3000, 3000);
        std::uniform_int_distribution<int32_t> outside(-131072, 131071);
        std::uniform_int_distribution<int> rare(0, 199);
        for (int tap = 0; tap < 4; ++tap)
            for (int entry = 0; entry < Predistorter::kEntries; ++entry) {
                Write write{bank, tap, entry, 0, 0};
                if (near_unity) {
                    write.i = (tap == 0 ? Predistorter::kUnityGain + 40 * entry : 0) + small(random_);
                    write.q = (tap == 0 ? -20 * entry : 0) + small(random_);
                } else if (rare(random_) == 0) {
                    write.i = outside(random_);
                    write.q = outside(random_);
                } else {
                    write.i = full(random_);
                    write.q = full(random_);
                }
                writes_.push_back(write);
            }
    }

    void queue_reads(int count) {
        std::uniform_int_distribution<int> bank(0, 1);
        std::uniform_int_distribution<int> tap(0, 3);
        std::uniform_int_distribution<int> entry(0, 255);
        for (int n = 0; n < count; ++n) read_requests_.push_back({bank(random_), tap(random_), entry(random_), 0, 0});
    }

    void drain_control() {
        while (!writes_.empty() || !read_requests_.empty()) advance();
        run_control_cycles(8);
    }

    // Bank change visible from a chosen cycle, at either phase of the stream
    void swap_bank(int offset) {
        pending_bank_ = 1 - bank_;
        bank_change_cycle_ = sample_cycle_ + offset;
        run_sample_cycles(offset + 2);
    }

    // A match proves that the outputs after a swap used one bank only if
    // every mixture of the two banks would have given another value
    void check_swap_sensitivity() {
        std::printf("  outputs after a swap whose bank mixtures all differ: %d of %d\n", swap_outputs_distinct_,
                    swap_outputs_);
        // Saturated and near-zero outputs hide some mixtures, so three quarters
        // and at least 50 outputs are required
        if (swap_outputs_distinct_ < 50 || swap_outputs_distinct_ * 4 < swap_outputs_ * 3)
            fail("bank swaps not observable in the outputs");
    }

    bool mixtures_all_differ(size_t n) {
        const Sample pure = mixed_output(n, 0);
        for (int mask = 1; mask < (1 << taps_); ++mask)
            if (mixed_output(n, mask) == pure) return false;
        return true;
    }

    // Output n with tap m taken from the other bank where bit m of mask is set
    Sample mixed_output(size_t n, int mask) {
        int64_t sum_i = 0;
        int64_t sum_q = 0;
        for (int tap = 0; tap < taps_ && static_cast<size_t>(tap) <= n; ++tap) {
            const Sample raw = inputs_[n - tap];
            const Sample u{Predistorter::operand(raw.i), Predistorter::operand(raw.q)};
            const int bank = (mask >> tap) & 1 ? 1 - bank_per_input_[n] : bank_per_input_[n];
            const Sample g = model_.read_table(bank, tap, Predistorter::address(u));
            sum_i += int64_t{g.i} * u.i - int64_t{g.q} * u.q;
            sum_q += int64_t{g.i} * u.q + int64_t{g.q} * u.i;
        }
        return Sample{static_cast<int32_t>(flagtail::saturate(flagtail::round_shift(sum_i, 16), 16)),
                      static_cast<int32_t>(flagtail::saturate(flagtail::round_shift(sum_q, 16), 16))};
    }

    void fail(const std::string& message) {
        if (failures_ < 10) std::printf("  MISMATCH: %s\n", message.c_str());
        ++failures_;
    }

    Vpredistorter dut_;
    int taps_;
    Predistorter model_;
    std::mt19937 random_;
    bool inject_fault_;

    uint64_t next_sample_edge_ = kSampleHalfPeriod;
    uint64_t next_control_edge_ = kControlHalfPeriod + 1700;
    uint64_t sample_cycle_ = 0;
    uint64_t control_cycle_ = 0;

    bool streaming_ = false;
    int phase_ = 0;
    int bank_ = 0;
    int pending_bank_ = -1;
    uint64_t bank_change_cycle_ = 0;
    uint64_t last_swap_cycle_ = UINT64_MAX / 2;
    int sample_reset_request_ = 0;
    int control_reset_request_ = 0;
    bool control_reset_released_ = false;
    int inputs_since_swap_ = 1 << 20;
    int swap_outputs_ = 0;
    int swap_outputs_distinct_ = 0;
    std::vector<Write> ignored_writes_;

    int input_index_ = 0;
    int32_t sweep_next_ = 1 << 20;
    std::vector<bool> rom_words_read_ = std::vector<bool>(LUT_ROM_DEPTH, false);
    std::deque<Expected> expected_;
    std::vector<Sample> inputs_;
    std::vector<int> bank_per_input_;
    std::deque<Write> writes_;
    std::deque<Write> read_requests_;
    std::deque<Sample> reads_;

    int failures_ = 0;
    long outputs_checked_ = 0;
    long reads_checked_ = 0;
    long writes_done_ = 0;
};

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------

int run(int taps, uint32_t seed, bool inject_fault) {
    Bench bench(taps, seed, inject_fault);
    int checks = 0;
    int missed = 0;
    auto step = [&](const char* name, int before) {
        const bool ok = bench.failures_ == before;
        std::printf("%-62s %s\n", name, ok ? "ok" : "FAILED");
        ++checks;
        if (!ok) ++missed;
    };
    std::printf("predistorter TAPS=%d seed %u%s\n", taps, seed, inject_fault ? " with injected fault" : "");

    // Tables loaded before traffic, bank 0 near unity and bank 1 random
    bench.control_reset_request_ = 4;
    bench.sample_reset_request_ = 6;
    bench.run_control_cycles(8);
    int before = bench.failures_;
    bench.queue_table(0, true);
    bench.queue_table(1, false);
    bench.queue_reads(300);
    bench.drain_control();
    step("table writes and read-back before traffic", before);

    // Stream on bank 0, starting with the sweep
    before = bench.failures_;
    bench.sweep_next_ = 0;
    bench.streaming_ = true;
    bench.run_sample_cycles(2 * 65536 + 40000);
    step("sweep and stream on bank 0 match the model", before);

    // Swaps at both phases, with writes to the inactive bank during traffic
    before = bench.failures_;
    for (int round = 0; round < 24; ++round) {
        bench.swap_bank(7 + round % 2);
        bench.run_sample_cycles(64);
        bench.queue_table(1 - bench.bank_, round % 3 == 0);
        bench.queue_reads(50);
        bench.drain_control();
        bench.run_sample_cycles(500 + 37 * round);
    }
    step("bank swaps and inactive-bank writes during traffic", before);

    // Sample reset alone, mid-stream, with a table write during it
    before = bench.failures_;
    bench.run_sample_cycles(101);
    bench.sample_reset_request_ = 9;
    bench.queue_table(1 - bench.bank_, false);
    bench.run_sample_cycles(12);
    bench.drain_control();
    bench.run_sample_cycles(4000);
    step("sample reset alone mid-stream, restart in first cycle", before);

    // Control reset alone, mid-stream; accesses during it are ignored and the
    // first one after it lands
    before = bench.failures_;
    bench.queue_table(1 - bench.bank_, true);
    bench.run_control_cycles(301);
    bench.control_reset_request_ = 5;
    bench.run_control_cycles(8);
    bench.drain_control();
    if (bench.ignored_writes_.empty()) bench.fail("no table write fell inside the control reset");
    for (const Write& write : bench.ignored_writes_) bench.read_requests_.push_back(write);
    bench.queue_reads(400);
    bench.drain_control();
    bench.swap_bank(3);
    bench.run_sample_cycles(4000);
    step("control reset alone mid-stream, first access after it", before);

    // Long run with swaps every few hundred samples
    before = bench.failures_;
    for (int round = 0; round < 40; ++round) {
        bench.swap_bank(2 + round % 5);
        bench.run_sample_cycles(40);
        bench.queue_table(1 - bench.bank_, round % 4 == 1);
        bench.drain_control();
        bench.run_sample_cycles(900);
    }
    step("long stream with swaps", before);

    bench.streaming_ = false;
    bench.run_sample_cycles(40);
    before = bench.failures_;
    if (!bench.expected_.empty()) bench.fail("samples still in flight at the end");
    step("every input produced its output", before);

    before = bench.failures_;
    bench.check_swap_sensitivity();
    step("no output mixes banks across a swap", before);

    before = bench.failures_;
    int words_reachable = 0;
    int words_missed = 0;
    std::vector<bool> reachable(LUT_ROM_DEPTH, false);
    for (uint32_t power = 0; power <= LUT_POWER_LIMIT; ++power) reachable[lut_rom_index(power)] = true;
    for (int index = 0; index < LUT_ROM_DEPTH; ++index) {
        if (!reachable[index]) continue;
        ++words_reachable;
        if (!bench.rom_words_read_[index]) ++words_missed;
    }
    std::printf("  ROM words read %d of %d\n", words_reachable - words_missed, words_reachable);
    if (words_missed > 0) bench.fail("some ROM words never read");
    step("every used ROM word read", before);

    std::printf("  outputs compared %ld, table reads compared %ld, table writes %ld\n", bench.outputs_checked_,
                bench.reads_checked_, bench.writes_done_);
    if (bench.outputs_checked_ < 100000) {
        std::printf("  too few outputs compared\n");
        ++missed;
    }
    std::printf("%d passed, %d failed\n", checks - missed, missed);
    return missed == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    bool inject_fault = false;
    for (int n = 1; n < argc; ++n) {
        if (std::strcmp(argv[n], "--inject-fault") == 0) inject_fault = true;
        else if (std::strncmp(argv[n], "--seed=", 7) == 0) seed = static_cast<uint32_t>(std::strtoul(argv[n] + 7, nullptr, 10));
    }
    const int result = run(TB_TAPS, seed, inject_fault);
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write("predistorter_coverage.dat");
#endif
    return result;
}
