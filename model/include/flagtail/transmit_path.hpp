// ============================================================================
// transmit_path.hpp
// One transmit path from timebase to DAC words
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <vector>

#include "flagtail/carrier_standin.hpp"
#include "flagtail/types.hpp"

namespace flagtail {

// ----------------------------------------------------------------------------
// Predistorter stand-in
// ----------------------------------------------------------------------------

// Same arithmetic as the predistorter unit: 17-bit operand (input >> 1),
// complex gain with unity 2^15 and parts in [-65536, 65535], products summed
// over taps and rounded by 16 bits to the 16-bit DAC word. The address is the
// exact floor(sqrt(|operand|^2 >> 16)), where the unit uses its ROM.
class PredistorterStandIn {
public:
    static constexpr int kEntries = 256;

    explicit PredistorterStandIn(int taps);

    int taps() const { return taps_; }
    void write_table(int bank, int tap, int entry, const Sample& gain);
    Sample read_table(int bank, int tap, int entry) const;
    Sample step(const Sample& input, int bank);
    void reset();

    static uint8_t address(const Sample& input);
    static uint32_t magnitude(int entry);

private:
    int taps_;
    std::array<std::array<std::array<Sample, kEntries>, 4>, 2> table_{};
    std::vector<Sample> history_;
};

// ----------------------------------------------------------------------------
// Transmit path
// ----------------------------------------------------------------------------

// DAC output of one 40 MS/s sample: the I word with the frame pin high, then
// the Q word with it low
struct DacWords {
    int32_t word[2] = {0, 0};
    bool    frame[2] = {true, false};
};

class TransmitPath {
public:
    struct Config {
        int        path = 0;
        int        taps = 3;
        CarrierSet carriers;
        uint32_t   seed = 1;
        double     rms_level = 0.19952623;    // -14 dBFS
    };

    explicit TransmitPath(const Config& config);

    // One 40 MS/s sample; events scheduled for this sample_count apply first
    DacWords step();

    // Skips samples while nothing is observed; events inside the gap apply
    void skip(uint64_t samples);

    // Replay of recorded sample-domain events
    void schedule(const Event& event);

    uint64_t sample_count() const { return sample_count_; }
    int active_bank() const { return active_bank_; }

    // Predistorter input and output of the last step
    const Sample& input() const { return input_; }
    const Sample& output() const { return output_; }

    PredistorterStandIn& predistorter() { return predistorter_; }
    CarrierStandIn& source() { return source_; }

    // Input level scale for runs without predistortion at equal output power
    void set_input_scale(double scale) { input_scale_ = scale; }

private:
    void apply_events();

    Config              config_;
    CarrierStandIn      source_;
    PredistorterStandIn predistorter_;
    std::deque<Event>   events_;
    uint64_t            sample_count_ = 0;
    int                 active_bank_ = 0;
    double              input_scale_ = 1.0;
    Sample              input_;
    Sample              output_;
};

}  // namespace flagtail
