// ============================================================================
// tb_loop.cpp
// Adaptation loop firmware on the core against a bus model
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iterator>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vcontrol_core.h"
#include "verilated.h"

#include "adaptation.h"
#include "block_file.h"
#include "table_address.h"

namespace {

// ----------------------------------------------------------------------------
// Register map of the model
// ----------------------------------------------------------------------------

constexpr uint32_t kCoreBlock        = 0x050000;
constexpr uint32_t kEventTimeLow     = 0x002000;
constexpr uint32_t kEventTimeHigh    = 0x002004;
constexpr uint32_t kEventControl     = 0x002008;
constexpr uint32_t kObservation      = 0x002034;
constexpr uint32_t kCaptureStart     = 0x040000;
constexpr uint32_t kCorrelate        = 0x040004;
constexpr uint32_t kCaptureStatus    = 0x040008;
constexpr uint32_t kCaptureCount     = 0x04000C;
constexpr uint32_t kCorrelatorCycles = 0x040010;
constexpr uint32_t kPeakEntry        = 0x040014;
constexpr uint32_t kErrorLow         = 0x040018;
constexpr uint32_t kErrorHigh        = 0x04001C;
constexpr uint32_t kPowerLow         = 0x040020;
constexpr uint32_t kPowerHigh        = 0x040024;
constexpr uint32_t kWindow           = 0x040028;
constexpr uint32_t kSize             = 0x04002C;
constexpr uint32_t kSettleTime       = 0x040030;
constexpr uint32_t kSums             = 0x041000;
constexpr uint32_t kSamples          = 0x048000;
constexpr uint32_t kPath0            = 0x010000;
constexpr uint32_t kPulseBank        = 0x0480;
constexpr uint32_t kPulseWindow      = 0x4000;
constexpr uint32_t kTableBank        = 0x0880;
constexpr uint32_t kTableWindow      = 0x8000;

// Timing in clk_ctl cycles. A capture is 4096 samples at 40 MS/s.
constexpr uint64_t kCaptureCycles    = 5120;
constexpr uint64_t kStageCycles      = 24;
constexpr int      kSampleReadDelay  = 12;
constexpr uint64_t kSwapCycles       = 40;
constexpr uint64_t kMarkCycles       = 30;
constexpr uint64_t kLostCycles       = 2000;
constexpr uint64_t kLostAfterSwapCycles = 20000;
constexpr uint64_t kBlockBudget      = 5000000;

// The correlator start is registered after the capture ends, so for a cycle
// or two the status shows neither capture nor correlation, and the sums of
// the capture before as complete. The model widens that gap to two cycles.
constexpr uint64_t kStartCycles      = 2;

struct Options {
    std::string name;
    std::string program;
    std::string block_case;
    std::string expect;
    int         blocks = 3;
    std::set<int> invalid_blocks;
    std::set<int> lost_blocks;
    std::set<int> empty_blocks;
    std::set<int> lost_after_swap;
    std::set<int> refused_blocks;
    uint64_t    correlate_cycles = 117760;
    uint64_t    max_cycles = 40000000;
    uint32_t    seed = 1;
    int         stall_percent = 10;
};

std::vector<uint32_t> read_words(const std::string& path, bool hex) {
    std::ifstream file(path, std::ios::binary);
    if (!file) {
        std::fprintf(stderr, "cannot read %s\n", path.c_str());
        std::exit(2);
    }
    std::vector<uint32_t> words;
    if (hex) {
        std::string line;
        while (std::getline(file, line)) {
            if (line.empty() || line[0] == '#') continue;
            words.push_back(uint32_t(std::stoul(line, nullptr, 16)));
        }
    } else {
        const std::vector<char> bytes(std::istreambuf_iterator<char>(file), {});
        words.resize(bytes.size() / 4);
        std::memcpy(words.data(), bytes.data(), words.size() * 4);
    }
    return words;
}

// ----------------------------------------------------------------------------
// What the firmware did in one block, and what the host build decides
// ----------------------------------------------------------------------------

struct BlockRecord {
    int      starts = 0;
    int      confirms = 0;
    std::vector<int> swaps;              // bank made active by each request
    int      entries = 0;
    int      refused = 0;
    int      hardware_rollbacks = 0;
    int      freezes = 0;
    int      active_after = -1;
    std::vector<uint32_t> table;         // I and Q of every entry written
    std::vector<int> written;
    uint64_t start = 0;
    uint64_t sums_ready = 0;
    uint64_t window_set = 0;
    uint64_t first_command = 0;
    uint64_t first_entry = 0;
    uint64_t last_entry = 0;
    uint64_t swap_request = 0;
    uint64_t swap_done = 0;
};

struct Expected {
    bool abandoned = false;
    int reason = 0;
    bool confirm = false;
    int final_bank = 0;
    dsp_block_action action;
};

class Bench {
public:
    explicit Bench(const Options& options) : options_(options), random_(options.seed) {
        core_ = std::make_unique<Vcontrol_core>();
        load_case();
    }

    int run();

private:
    // ------------------------------------------------------------------------
    // Stored block
    // ------------------------------------------------------------------------

    void load_case() {
        case_words_ = read_words(options_.block_case, true);
        block_reader reader{case_words_.data()};
        int valid = 0;
        if (!block_take_case(&reader, &settings_, &reference_, &valid, &statistics_, &capture_length_)) {
            std::fprintf(stderr, "%s is not a block case\n", options_.block_case.c_str());
            std::exit(2);
        }
        capture_ = reinterpret_cast<const int32_t(*)[2]>(const_cast<const uint32_t*>(reader.word));
        if (reference_.pending || reference_.blocks != 0) {
            std::fprintf(stderr, "%s is not the first block of a path\n", options_.block_case.c_str());
            std::exit(2);
        }
        taps_ = statistics_.taps;
        gram_ = statistics_.functions * (statistics_.functions + 1) / 2;
        dsp_adaptation_start(&reference_, taps_);
        table_address_build(magnitude_);
        dsp_power_table_build(magnitude_, &powers_);
        tables_.assign(2, std::vector<uint32_t>(size_t(taps_) * DSP_ENTRIES * 2, 0));
    }

    // Sums of a block in which the correlator saw nothing
    static void empty_statistics(dsp_statistics* statistics) {
        std::memset(statistics->gram_re, 0, sizeof statistics->gram_re);
        std::memset(statistics->gram_im, 0, sizeof statistics->gram_im);
        std::memset(statistics->cross_re, 0, sizeof statistics->cross_re);
        std::memset(statistics->cross_im, 0, sizeof statistics->cross_im);
        statistics->error_energy = 0;
        statistics->reference_energy = 0;
    }

    // The host build of the same C decides each block from the same sums
    Expected decide(bool valid, bool empty) {
        Expected expected;
        dsp_statistics statistics = statistics_;
        if (empty) empty_statistics(&statistics);
        dsp_block_inputs inputs;
        inputs.powers = &powers_;
        inputs.magnitude = magnitude_;
        inputs.capture = capture_;
        inputs.capture_length = capture_length_;
        inputs.address = table_address;
        const unsigned long confirmed = reference_.confirmed;
        expected.reason = dsp_adaptation_block(&reference_, &settings_, &statistics, valid, &inputs,
                                               &expected.action);
        expected.confirm = reference_.confirmed != confirmed;
        expected.final_bank = expected.action.bank;
        return expected;
    }

    // ------------------------------------------------------------------------
    // Clock and master port
    // ------------------------------------------------------------------------

    void tick() {
        slave_outputs();
        core_->clk_ctl = 0;
        core_->eval();
        const bool valid = core_->request_valid;
        const bool ready = core_->request_ready;
        const bool write = core_->request_write;
        const uint32_t address = core_->request_address;
        const uint32_t data = core_->request_data;
        core_->clk_ctl = 1;
        core_->eval();
        ++cycle_;
        if (core_->reset_ctl) {
            pending_ = false;
            return;
        }
        if (pending_) {
            if (delay_ == 0)
                pending_ = false;
            else
                --delay_;
        }
        if (valid && ready) {
            pending_ = true;
            delay_ = int(random_() % 3);
            response_data_ = 0;
            response_error_ = false;
            access(write, address, data);
        }
        advance();
    }

    void slave_outputs() {
        if (core_->reset_ctl) {
            core_->request_ready = 0;
            core_->response_valid = 0;
            return;
        }
        core_->request_ready = !pending_ && (int(random_() % 100) >= options_.stall_percent);
        core_->response_valid = pending_ && delay_ == 0;
        core_->response_data = response_data_;
        core_->response_error = response_error_;
    }

    // ------------------------------------------------------------------------
    // Register blocks
    // ------------------------------------------------------------------------

    void access(bool write, uint32_t address, uint32_t data) {
        if (!write && address >= 0x030000 && address < 0x050000) delay_ += kSampleReadDelay;
        if ((address & 0xFF0000) == 0x040000)
            capture_access(write, address, data);
        else if ((address & 0xFF0000) == kPath0)
            path_access(write, address - kPath0, data);
        else if ((address & 0xFFFF00) == 0x002000)
            event_access(write, address, data);
        else
            unexpected(write, address, "outside the blocks of the loop");
    }

    void event_access(bool write, uint32_t address, uint32_t data) {
        if (address == kEventTimeLow || address == kEventTimeHigh) {
            if (write) event_time_written_ = true;
        } else if (address == kEventControl) {
            if (write) event_asap_ = data & 1u;
            else response_data_ = event_asap_;
        } else if (address == kObservation && !write) {
            response_data_ = observation_lost() ? 0x0 : 0x9;    // observation valid, banks ready
        } else {
            unexpected(write, address, "events block");
        }
    }

    void capture_access(bool write, uint32_t address, uint32_t data) {
        if (write) {
            if (address == kCaptureStart && !event_asap_ && !event_time_written_)
                fail("capture start staged without a count or as soon as possible");
            if (address == kCaptureStart || address == kCaptureStatus || address == kWindow ||
                address == kCorrelate || address == kSettleTime)
                staged_.push_back({cycle_ + kStageCycles, address, data});
            else
                unexpected(write, address, "read-only capture register");
            if (address == kCaptureStart && (data & 2u)) begin_block();
            if (address == kCaptureStart && block_ >= 1) ++record().starts;
            if (address == kWindow && block_ >= 1) record().window_set = cycle_;
            return;
        }

        const bool busy = correlator_until_ > cycle_;
        if (address >= kSamples && address < kSamples + 8 * DSP_CAPTURE_LENGTH) {
            const uint32_t sample = (address - kSamples) / 8;
            if (!busy && window_ == 0) response_data_ = uint32_t(capture_[sample][(address >> 2) & 1]);
            return;
        }
        const bool empty = options_.empty_blocks.count(block_) != 0;
        if (empty && ((address >= kSums && address < kSamples) || (address >= kErrorLow && address <= kPowerHigh)))
            return;
        if (address >= kSums && address < kSums + 16 * uint32_t(gram_ + statistics_.functions)) {
            const int sum = int((address - kSums) / 16);
            const int part = int((address >> 2) & 3);
            const int64_t value = sum < gram_ ? (part < 2 ? statistics_.gram_re[sum] : statistics_.gram_im[sum])
                                              : (part < 2 ? statistics_.cross_re[sum - gram_]
                                                          : statistics_.cross_im[sum - gram_]);
            if (!busy) response_data_ = uint32_t(uint64_t(value) >> (part & 1 ? 32 : 0));
            return;
        }
        switch (address) {
        case kCaptureStatus:
            response_data_ = (capturing() ? 1u : 0u) | (captured_ ? 2u : 0u) | (busy ? 4u : 0u) |
                             (correlated() ? 8u : 0u) | (refused_ ? 16u : 0u) | (invalid_ ? 32u : 0u);
            break;
        case kCaptureCount:     response_data_ = uint32_t(captures_); break;
        case kCorrelatorCycles: response_data_ = uint32_t(options_.correlate_cycles * 8 / 5); break;
        case kPeakEntry:        response_data_ = statistics_.peak_entry; break;
        case kErrorLow:         response_data_ = uint32_t(statistics_.error_energy); break;
        case kErrorHigh:        response_data_ = uint32_t(uint64_t(statistics_.error_energy) >> 32); break;
        case kPowerLow:         response_data_ = uint32_t(statistics_.reference_energy); break;
        case kPowerHigh:        response_data_ = uint32_t(uint64_t(statistics_.reference_energy) >> 32); break;
        case kWindow:           response_data_ = window_; break;
        case kSize:
            response_data_ = uint32_t(taps_) | uint32_t(statistics_.functions) << 8 |
                             uint32_t(gram_ + statistics_.functions) << 16;
            break;
        case kSettleTime:       response_data_ = 1024; break;
        default:                unexpected(write, address, "capture block");
        }
    }

    bool capturing() const { return capture_pending_; }
    bool observation_lost() const { return lost_until_ > cycle_; }
    bool correlated() const { return correlation_started_ && correlator_until_ <= cycle_; }

    // Staged writes reach the capture block in the order they were taken
    void apply_staged(uint32_t address, uint32_t data) {
        if (address == kCaptureStatus) {
            if (data & 16u) refused_ = false;
        } else if (address == kWindow) {
            window_ = std::min<uint32_t>(data & 3u, 2u);
        } else if (address == kCaptureStart) {
            // The fourth start of a refused block arrives as if the host had started the correlator
            const bool host_busy = options_.refused_blocks.count(block_) && captures_in_block_ == 3;
            if (correlator_until_ > cycle_ || start_pending_ || host_busy) {
                refused_ = true;
                return;
            }
            const bool accumulates = (data & 1u) && !(data & 2u);
            invalid_ = accumulates && invalid_;
            capture_until_ = cycle_ + kCaptureCycles;
            captured_ = false;
            correlate_after_ = data & 1u;
            clear_after_ = data & 2u;
            capture_pending_ = true;
            ++captures_in_block_;

            // A coupler switch, or a loss of the observation, in the fourth capture
            if (options_.invalid_blocks.count(block_) && captures_in_block_ == 4) invalid_ = true;
            if (options_.lost_blocks.count(block_) && captures_in_block_ == 4) {
                invalid_ = true;
                lost_until_ = cycle_ + kLostCycles;
            }
        } else if (address == kCorrelate) {
            fail("correlate write from the loop");
        }
    }

    void advance() {
        while (!staged_.empty() && staged_.front().due <= cycle_) {
            const Staged write = staged_.front();
            staged_.erase(staged_.begin());
            apply_staged(write.address, write.data);
        }
        if (capture_pending_ && capture_until_ <= cycle_) {
            capture_pending_ = false;
            captured_ = true;
            start_pending_ = correlate_after_;
            start_due_ = cycle_ + kStartCycles;
        }
        if (start_pending_ && start_due_ <= cycle_) {
            start_pending_ = false;
            correlator_until_ = cycle_ + options_.correlate_cycles;
            correlation_started_ = true;
            captures_ = clear_after_ ? 1 : captures_ + 1;
            if (block_ >= 1 && captures_ == 8) record().sums_ready = correlator_until_;
        }
        if (swap_pending_ && swap_until_ <= cycle_) {
            swap_pending_ = false;
            active_ = swap_target_;
            if (block_ >= 1) record().swap_done = cycle_;
        }
        if (mark_pending_ && mark_until_ <= cycle_) mark_pending_ = false;

        // The pair freezes while the observation is lost and rolls back once no swap is pending
        if (observation_lost() && !swap_pending_ && active_ != good_) {
            swap_target_ = good_;
            swap_pending_ = true;
            swap_until_ = cycle_ + kSwapCycles;
            if (block_ >= 1) ++record().hardware_rollbacks;
        }
    }

    // ------------------------------------------------------------------------
    // Path 0: gain-table bank pair and window
    // ------------------------------------------------------------------------

    bool writable() const { return !swap_pending_ && !mark_pending_ && active_ == good_; }

    uint32_t bank_status() const {
        return uint32_t(active_) | uint32_t(good_) << 1 | (active_ == good_ ? 4u : 0u) |
               (swap_pending_ ? 8u : 0u) | (mark_pending_ ? 16u : 0u) | (writable() ? 32u : 0u) |
               uint32_t(1 - active_) << 6 | (freeze_ || observation_lost() ? 256u : 0u);
    }

    void path_access(bool write, uint32_t offset, uint32_t data) {
        if (offset >= kPulseBank && offset < kPulseBank + 0x20) {
            fail(write && offset == kPulseBank && data == 2 ? "confirm sent to the pulse pair"
                                                              : "pulse bank accessed");
            response_error_ = true;
            return;
        }
        if (offset >= kPulseWindow && offset < kTableWindow) {
            fail("pulse window accessed");
            response_error_ = true;
            return;
        }
        if (offset >= kTableWindow) {
            table_access(write, offset - kTableWindow, data);
            return;
        }
        switch (offset) {
        case kTableBank:
            if (!write) break;
            command(data);
            return;
        case kTableBank + 0x4:
            if (write) break;
            response_data_ = bank_status();
            return;
        case kTableBank + 0x10:
            if (write) {
                freeze_ = data & 1u;
                if (block_ >= 1 && freeze_) ++record().freezes;
            } else {
                response_data_ = freeze_;
            }
            return;
        default:
            break;
        }
        unexpected(write, kPath0 + offset, "path 0");
    }

    void command(uint32_t data) {
        if (block_ >= 1 && record().first_command == 0) record().first_command = cycle_;
        const bool busy = swap_pending_ || mark_pending_ || freeze_ || observation_lost();
        if (data == 1 && !busy) {
            swap_target_ = active_ == good_ ? 1 - active_ : good_;
            swap_pending_ = true;
            swap_until_ = cycle_ + kSwapCycles;
            if (block_ >= 1) {
                record().swaps.push_back(swap_target_);
                record().swap_request = cycle_;
            }

            // A loss of the observation while the new bank drains
            if (options_.lost_after_swap.count(block_) && block_ <= int(expected_.size())) {
                lost_until_ = cycle_ + kLostAfterSwapCycles;
                dsp_block_action rollback;
                dsp_adaptation_observation_lost(&reference_, &rollback);
                expected_[size_t(block_ - 1)].final_bank = reference_.active_bank;
            }
        } else if (data == 2 && !busy && active_ != good_) {
            good_ = active_;
            mark_pending_ = true;
            mark_until_ = cycle_ + kMarkCycles;
            if (block_ >= 1) ++record().confirms;
        } else {
            response_error_ = true;
            if (block_ >= 1) ++record().refused;
        }
    }

    void table_access(bool write, uint32_t offset, uint32_t data) {
        const int tap = int(offset / 0x800);
        const int entry = int((offset % 0x800) / 8);
        if (!write || tap >= taps_ || !writable()) {
            response_error_ = true;
            if (block_ >= 1) ++record().refused;
            return;
        }
        if ((offset & 4u) == 0) {
            held_i_ = data;
            held_ = true;
            return;
        }
        if (!held_) {
            response_error_ = true;
            return;
        }
        const size_t index = (size_t(tap) * DSP_ENTRIES + size_t(entry)) * 2;
        tables_[size_t(1 - active_)][index] = held_i_;
        tables_[size_t(1 - active_)][index + 1] = data;
        held_ = false;
        if (block_ >= 1) {
            BlockRecord& block = record();
            if (block.entries == 0) block.first_entry = cycle_;
            block.last_entry = cycle_;
            ++block.entries;
            block.table[index] = held_i_;
            block.table[index + 1] = data;
            ++block.written[index / 2];
        }
    }

    void unexpected(bool write, uint32_t address, const char* where) {
        char text[96];
        std::snprintf(text, sizeof text, "%s of 0x%06x, %s", write ? "write" : "read", address, where);
        fail(text);
        response_error_ = true;
    }

    // ------------------------------------------------------------------------
    // Blocks
    // ------------------------------------------------------------------------

    void begin_block() {
        if (block_ >= 1) record().active_after = active_;
        ++block_;
        captures_in_block_ = 0;
        if (block_ > options_.blocks) return;
        BlockRecord block;
        block.start = cycle_;
        block.table.assign(size_t(taps_) * DSP_ENTRIES * 2, 0);
        block.written.assign(size_t(taps_) * DSP_ENTRIES, 0);
        records_.push_back(block);

        // A block whose capture start is refused is left without a decision
        Expected expected;
        expected.abandoned = options_.refused_blocks.count(block_) != 0;
        if (!expected.abandoned)
            expected = decide(!options_.invalid_blocks.count(block_) && !options_.lost_blocks.count(block_),
                              options_.empty_blocks.count(block_) != 0);
        else
            expected.final_bank = active_;
        expected_.push_back(expected);
    }

    // Accesses before the first block or after the last land in a spare record
    BlockRecord& record() {
        static BlockRecord spare;
        if (block_ < 1 || block_ > int(records_.size())) return spare;
        return records_[size_t(block_ - 1)];
    }

    void check_block(int number);
    void check_host_result();

    void fail(const std::string& reason) {
        if (!failed_)
            std::printf("FAIL %s: %s (cycle %llu)\n", options_.name.c_str(), reason.c_str(),
                        (unsigned long long)cycle_);
        failed_ = true;
    }

    void check(bool condition, const std::string& text) {
        std::printf("%s %s\n", condition ? "pass" : "FAIL", text.c_str());
        if (condition) ++passed_;
        else ++failed_checks_;
    }

    bool block_access(bool write, uint32_t offset, uint32_t data, uint32_t* read = nullptr);
    void load_program(const std::vector<uint32_t>& image);

    struct Staged {
        uint64_t due;
        uint32_t address;
        uint32_t data;
    };

    Options                        options_;
    std::mt19937                   random_;
    std::unique_ptr<Vcontrol_core> core_;
    uint64_t                       cycle_ = 0;

    // Master port
    bool                           pending_ = false;
    int                            delay_ = 0;
    uint32_t                       response_data_ = 0;
    bool                           response_error_ = false;
    bool                           block_waiting_ = false;
    bool                           block_done_ = false;
    uint32_t                       block_data_ = 0;
    bool                           block_error_ = false;

    // Stored block and the host decision
    std::vector<uint32_t>          case_words_;
    dsp_adaptation_settings        settings_{};
    dsp_adaptation                 reference_{};
    dsp_statistics                 statistics_{};
    dsp_power_table                powers_{};
    uint32_t                       magnitude_[DSP_ENTRIES] = {};
    const int32_t                (*capture_)[2] = nullptr;
    int                            capture_length_ = 0;
    int                            taps_ = 0;
    int                            gram_ = 0;

    // Events and capture block
    bool                           event_asap_ = true;
    bool                           event_time_written_ = false;
    std::vector<Staged>            staged_;
    uint64_t                       capture_until_ = 0;
    uint64_t                       correlator_until_ = 0;
    bool                           capture_pending_ = false;
    bool                           start_pending_ = false;
    uint64_t                       start_due_ = 0;
    bool                           correlation_started_ = false;
    bool                           captured_ = false;
    bool                           correlate_after_ = false;
    bool                           clear_after_ = false;
    bool                           refused_ = false;
    bool                           invalid_ = false;
    int                            captures_ = 0;
    int                            captures_in_block_ = 0;
    uint32_t                       window_ = 2;

    // Gain-table bank pair of path 0
    int                            active_ = 0;
    int                            good_ = 0;
    bool                           swap_pending_ = false;
    int                            swap_target_ = 0;
    uint64_t                       swap_until_ = 0;
    bool                           mark_pending_ = false;
    uint64_t                       mark_until_ = 0;
    uint32_t                       freeze_ = 0;
    uint64_t                       lost_until_ = 0;
    uint32_t                       held_i_ = 0;
    bool                           held_ = false;
    std::vector<std::vector<uint32_t>> tables_;

    // Blocks
    int                            block_ = 0;
    std::vector<BlockRecord>       records_;
    std::vector<Expected>          expected_;
    bool                           failed_ = false;
    int                            passed_ = 0;
    int                            failed_checks_ = 0;
};

// ----------------------------------------------------------------------------
// Core control block: loader
// ----------------------------------------------------------------------------

bool Bench::block_access(bool write, uint32_t offset, uint32_t data, uint32_t* read) {
    core_->block_request_valid = 1;
    core_->block_request_write = write;
    core_->block_request_address = kCoreBlock + offset;
    core_->block_request_data = data;
    for (int wait = 0; wait < 16; ++wait) {
        core_->clk_ctl = 0;
        core_->eval();
        const bool accepted = core_->block_request_ready;
        tick();
        if (accepted) {
            core_->block_request_valid = 0;
            for (int response = 0; response < 16; ++response) {
                core_->clk_ctl = 0;
                core_->eval();
                if (core_->block_response_valid) {
                    if (read) *read = core_->block_response_data;
                    const bool error = core_->block_response_error;
                    tick();
                    return !error;
                }
                tick();
            }
            fail("no response from the core control block");
            return false;
        }
    }
    fail("core control block never accepted");
    return false;
}

void Bench::load_program(const std::vector<uint32_t>& image) {
    if (!block_access(true, 0x00, 1)) fail("hold refused");
    if (!block_access(true, 0x10, 0)) fail("IMEM address refused");
    for (uint32_t word : image)
        if (!block_access(true, 0x14, word)) fail("IMEM write refused");
}

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

void Bench::check_block(int number) {
    const BlockRecord& block = records_[size_t(number - 1)];
    const Expected& expected = expected_[size_t(number - 1)];
    const dsp_block_action& action = expected.action;
    char text[160];

    if (expected.abandoned) {
        std::snprintf(text, sizeof text,
                      "block %d: abandoned after %d capture starts with %d confirms, %zu swaps, %d entries", number,
                      block.starts, block.confirms, block.swaps.size(), block.entries);
        check(block.starts == 4 && block.confirms == 0 && block.swaps.empty() && block.entries == 0 &&
                  block.freezes == 0 && block.active_after == expected.final_bank,
              text);
        return;
    }

    std::snprintf(text, sizeof text, "block %d: %d capture starts, one clearing the sums", number, block.starts);
    check(block.starts == 8, text);

    std::snprintf(text, sizeof text, "block %d: %d confirm, host %d", number, block.confirms,
                  expected.confirm ? 1 : 0);
    check(block.confirms == (expected.confirm ? 1 : 0), text);

    // Table words against the host build, every entry once
    if (action.write) {
        int differences = 0;
        int once = 0;
        for (int tap = 0; tap < taps_; ++tap) {
            for (int entry = 0; entry < DSP_ENTRIES; ++entry) {
                const size_t index = (size_t(tap) * DSP_ENTRIES + size_t(entry)) * 2;
                if (block.table[index] != uint32_t(action.table.gain[tap][entry][0]) ||
                    block.table[index + 1] != uint32_t(action.table.gain[tap][entry][1]))
                    ++differences;
                if (block.written[index / 2] == 1) ++once;
            }
        }
        std::snprintf(text, sizeof text, "block %d: %d of %d entries written once, %d differ from the host",
                      number, once, taps_ * DSP_ENTRIES, differences);
        check(differences == 0 && once == taps_ * DSP_ENTRIES && block.entries == taps_ * DSP_ENTRIES, text);
    } else {
        std::snprintf(text, sizeof text, "block %d: %d entries written, host writes none", number, block.entries);
        check(block.entries == 0, text);
    }

    // A rollback that the hardware made needs no request
    const size_t swaps = action.swap && !(block.hardware_rollbacks && !action.write) ? 1 : 0;
    std::snprintf(text, sizeof text, "block %d: %zu swap request%s, host %d to bank %d (reason %d), %d by hardware",
                  number, block.swaps.size(), block.swaps.size() == 1 ? "" : "s", action.swap, action.bank,
                  expected.reason, block.hardware_rollbacks);
    check(block.swaps.size() == swaps && (swaps == 0 || block.swaps[0] == action.bank), text);

    std::snprintf(text, sizeof text, "block %d: bank %d active at its end, host %d", number, block.active_after,
                  expected.final_bank);
    check(block.active_after == expected.final_bank, text);

    const bool rejected = expected.reason >= DSP_REASON_EMPTY && expected.reason <= DSP_REASON_RESIDUAL;
    std::snprintf(text, sizeof text, "block %d: %d freeze writes, host %s the solve", number, block.freezes,
                  rejected ? "rejects" : "does not reject");
    check(block.freezes == (rejected ? 1 : 0), text);

    std::snprintf(text, sizeof text, "block %d: %d refused bank or window accesses", number, block.refused);
    check(block.refused == 0, text);

    // From the first capture start to the swap, or to the last command
    const uint64_t end = std::max({block.swap_done, block.last_entry, block.first_command, block.window_set});
    std::snprintf(text, sizeof text, "block %d: %llu cycles, budget %llu", number,
                  (unsigned long long)(end - block.start), (unsigned long long)kBlockBudget);
    check(end - block.start < kBlockBudget, text);
}

// The first table against replay_host, from a separate process
void Bench::check_host_result() {
    if (options_.expect.empty()) return;
    const std::vector<uint32_t> host = read_words(options_.expect, false);
    if (host.size() < BLOCK_RESULT_WORDS) {
        check(false, "host result " + options_.expect + " is short");
        return;
    }
    const BlockRecord& block = records_[0];
    int differences = 0;
    for (size_t index = 0; index < size_t(taps_) * DSP_ENTRIES * 2; ++index)
        if (block.table[index] != host[6 + index]) ++differences;
    char text[160];
    std::snprintf(text, sizeof text, "block 1: table words equal replay_host's result, %d differ", differences);
    check(host[2] == 1 && int(host[5]) == taps_ && differences == 0, text);
}

int Bench::run() {
    core_->reset_ctl = 1;
    core_->block_request_valid = 0;
    for (int n = 0; n < 8; ++n) tick();
    core_->reset_ctl = 0;

    std::vector<uint32_t> image = read_words(options_.program, false);
    {
        std::ifstream file(options_.program, std::ios::binary | std::ios::ate);
        if (file.tellg() % 4 != 0) image.push_back(0);
    }
    load_program(image);
    if (!block_access(true, 0x00, 0)) fail("release refused");
    const uint64_t released = cycle_;

    // Until the block after the last one starts, or the core halts
    uint32_t status = 0;
    while (!failed_ && cycle_ - released < options_.max_cycles && block_ <= options_.blocks) {
        tick();
        if ((cycle_ & 1023) == 0) {
            if (!block_access(false, 0x04, 0, &status)) fail("status read refused");
            if (status & 2u) {
                fail("core halted with cause " + std::to_string((status >> 8) & 0xF));
                break;
            }
        }
    }
    if (!failed_ && block_ <= options_.blocks) fail("blocks not finished within the cycle limit");

    std::printf("%s: %llu cycles of clk_ctl\n", options_.name.c_str(), (unsigned long long)(cycle_ - released));
    if (!failed_) {
        for (int number = 1; number <= options_.blocks; ++number) check_block(number);
        check_host_result();

        // Cycles of each step, from the bus
        std::printf("     block  captures  sums read  decision  table write     swap     block\n");
        for (int number = 1; number <= options_.blocks; ++number) {
            const BlockRecord& block = records_[size_t(number - 1)];
            if (expected_[size_t(number - 1)].abandoned) {
                std::printf("     %5d  abandoned\n", number);
                continue;
            }
            uint64_t decided = block.first_command;
            if (block.first_entry && (decided == 0 || block.first_entry < decided)) decided = block.first_entry;
            const bool swapped = block.swap_request && block.swap_done > block.swap_request;
            const uint64_t end = swapped ? block.swap_done : (decided ? decided : block.window_set);

            // A block that sends no command shows no end of its decision on the bus
            std::printf("     %5d  %8llu  %9llu  %8llu  %11llu  %7llu  %8llu\n", number,
                        (unsigned long long)(block.sums_ready - block.start),
                        (unsigned long long)(block.window_set - block.sums_ready),
                        (unsigned long long)(decided ? decided - block.window_set : 0),
                        (unsigned long long)(block.entries ? block.last_entry - block.first_entry : 0),
                        (unsigned long long)(swapped ? block.swap_done - block.swap_request : 0),
                        (unsigned long long)(end - block.start));
        }
    }
    core_->final();

    if (failed_) {
        std::printf("%s: 0 passed, 1 failed\n", options_.name.c_str());
        return 1;
    }
    std::printf("%s: %d passed, %d failed\n", options_.name.c_str(), passed_, failed_checks_);
    return failed_checks_ ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int n = 1; n < argc; ++n) {
        const std::string arg = argv[n];
        auto value = [&]() -> std::string {
            if (n + 1 >= argc) {
                std::fprintf(stderr, "%s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++n];
        };
        if (arg == "--program") options.program = value();
        else if (arg == "--name") options.name = value();
        else if (arg == "--case") options.block_case = value();
        else if (arg == "--expect") options.expect = value();
        else if (arg == "--blocks") options.blocks = std::stoi(value());
        else if (arg == "--invalid") options.invalid_blocks.insert(std::stoi(value()));
        else if (arg == "--lose") options.lost_blocks.insert(std::stoi(value()));
        else if (arg == "--empty") options.empty_blocks.insert(std::stoi(value()));
        else if (arg == "--lose-after-swap") options.lost_after_swap.insert(std::stoi(value()));
        else if (arg == "--refuse") options.refused_blocks.insert(std::stoi(value()));
        else if (arg == "--correlate-cycles") options.correlate_cycles = std::stoull(value());
        else if (arg == "--max-cycles") options.max_cycles = std::stoull(value());
        else if (arg == "--seed") options.seed = uint32_t(std::stoul(value()));
        else if (arg == "--stall") options.stall_percent = std::stoi(value());
        else if (arg.rfind("+verilator", 0) != 0) {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (options.program.empty() || options.block_case.empty()) {
        std::fprintf(stderr, "usage: tb_loop --program loop.bin --case block.hex [options]\n");
        return 2;
    }
    if (options.name.empty()) options.name = options.block_case;
    Bench bench(options);
    return bench.run();
}
