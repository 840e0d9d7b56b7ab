// ============================================================================
// traffic.hpp
// Carrier settings, symbol blocks and the replayed reference
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <random>
#include <vector>

#include "cases.hpp"
#include "flagtail/carrier_fifo.hpp"
#include "reference_path.hpp"

namespace tb {

// One block as sent, with the verdict the carrier FIFO must reach
struct SentBlock {
    SymbolBlock block;
    bool corrupt = false;
    uint32_t position = 0;  // next symbol to be read when the FCS was checked
    flagtail::BlockVerdict verdict = flagtail::BlockVerdict::Written;
    bool ambiguous = false;
};

// Settings written over the network and the symbol count at which they landed
struct SentSettings {
    int path = 0;
    int carrier = 0;
    flagtail::CarrierSettings settings;
    uint32_t symbol_count = 0;
};

class Traffic {
public:
    explicit Traffic(Rig& rig) : rig_(rig) {}

    // Carrier registers: frequency and gain first, then enable with apply
    bool configure(Checks& checks, int path, int carrier, double frequency_hz, uint16_t gain);

    // Sends one block and waits until its last byte has crossed the PHY
    void send(const SymbolBlock& block, bool corrupt = false);

    // Random dibits for a block of one carrier
    SymbolBlock block(int path, int carrier, uint32_t stamp, size_t length, uint16_t epoch);

    uint32_t symbol_count() const { return rig_.bench.device.probe().symbol_count; }
    uint16_t epoch() const { return rig_.bench.device.probe().sample_epoch; }

    const std::vector<SentBlock>& blocks() const { return blocks_; }

    // DAC samples expected from the last release of reset_sample, one stream per path
    std::array<std::vector<ExpectedSample>, 2> expected(uint64_t samples, int taps, int pulse_length,
                                                        const std::array<flagtail::Predistorter, 2>* tables) const;

private:
    Rig& rig_;
    std::vector<SentBlock> blocks_;
    std::vector<SentSettings> settings_;
    std::mt19937 random_{12345};
};

}  // namespace tb
