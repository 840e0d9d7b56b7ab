// ============================================================================
// peak_cancellation.hpp
// Bit-exact peak-cancellation crest-factor reduction
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "flagtail/types.hpp"

namespace flagtail {

struct PeakCancellationConfig {
    int pulse_length = 128;
    int generators = 4;
};

struct PeakCancellationCounts {
    uint64_t detected = 0;
    uint64_t dropped = 0;
    uint64_t saturated = 0;
};

class PeakCancellation {
public:
    // ------------------------------------------------------------------------
    // Formats
    // ------------------------------------------------------------------------
    static constexpr int kSampleBits    = 18;
    static constexpr int kTapBits       = 18;
    static constexpr int kTapFraction   = 16;
    static constexpr int kScaleFraction = 17;
    static constexpr int kThresholdBits = 17;
    static constexpr int kMaxTaps       = 1024;
    static constexpr int kRsqrtFirst    = 256;
    static constexpr int kRsqrtEntries  = 768;

    // Pipeline overhead of the RTL beyond half the pulse, in samples
    static constexpr int kOverheadSamples = 13;

    static const uint32_t rsqrt_table[kRsqrtEntries];

    explicit PeakCancellation(const PeakCancellationConfig& config = {});

    // Latency from input strobe to output strobe
    int latency_samples() const { return config_.pulse_length / 2 + kOverheadSamples; }
    int latency_cycles() const { return 2 * latency_samples(); }

    // Samples for which a bank stays in use after it was last selected
    int bank_hold_samples() const { return latency_samples() + config_.pulse_length; }

    void write_pulse(int bank, int index, int32_t i, int32_t q);
    Sample read_pulse(int bank, int index) const;

    // One 40 MS/s sample with the threshold and bank select at the unit input
    Sample step(const Sample& in, uint32_t threshold, int bank_select);

    // Bank state after the last step
    bool bank_in_use(int bank) const;

    const PeakCancellationCounts& counts() const { return counts_; }
    const PeakCancellationConfig& config() const { return config_; }

    // Exposed for tests
    static int64_t excess_scale(uint64_t power, uint32_t threshold);

private:
    struct Entry {
        Sample   sample;
        uint64_t power = 0;
        uint32_t threshold = 0;
        int      bank = 0;
    };

    struct Pulse {
        uint64_t start = 0;
        int      bank = 0;
        Sample   excess;
    };

    PeakCancellationConfig config_;
    std::array<std::vector<Sample>, 2> pulse_;
    std::deque<Sample> delay_;
    std::array<Entry, 3> recent_{};
    std::vector<uint64_t> generator_start_;
    std::vector<bool> generator_busy_;
    std::deque<Pulse> pulses_;
    std::array<int, 2> bank_hold_{};
    int bank_select_ = 0;
    uint64_t time_ = 0;
    PeakCancellationCounts counts_;
};

}  // namespace flagtail
