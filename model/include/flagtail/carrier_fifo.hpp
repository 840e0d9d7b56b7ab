// ============================================================================
// carrier_fifo.hpp
// Carrier FIFO placement by stamp, bit-exact model
// ============================================================================
#pragma once

#include <array>
#include <cstdint>

#include "flagtail/frames.hpp"

namespace flagtail {

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------

constexpr int      carrier_fifo_paths       = 2;
constexpr int      carrier_fifo_carriers    = 8;
constexpr int      carrier_fifo_depth       = 2048;
constexpr int      carrier_fifo_read_latency = 3;    // clk_sample cycles, tick to symbol_valid

enum class BlockVerdict : uint8_t {
    Written   = 0,
    OldEpoch  = 1,
    Late      = 2,
    Ahead     = 3,
    Malformed = 4,
};

struct PathCounters {
    uint32_t written   = 0;
    uint32_t old_epoch = 0;
    uint32_t late      = 0;
    uint32_t ahead     = 0;
    std::array<uint32_t, carrier_fifo_carriers> gaps{};
};

// Symbols handed to the shaping banks at one symbol_tick
struct TickSymbols {
    std::array<std::array<uint8_t, carrier_fifo_carriers>, carrier_fifo_paths> dibit{};
    std::array<std::array<bool, carrier_fifo_carriers>, carrier_fifo_paths>    present{};
};

class CarrierFifo {
public:
    CarrierFifo() { flush(); }

    // Decides a block against the read position seen by the writer, which is
    // the stamp of the next symbol to be read, and places it when on time
    BlockVerdict write(const SymbolBlock& block, uint32_t position, uint16_t epoch);

    // Reads the symbols of one tick and clears their entries
    TickSymbols read(uint32_t symbol_count);

    // Empties every entry, as after a reset of either side
    void flush();

    // True when the verdict can depend on a tick landing between the
    // testbench's view of the position and the writer's decision
    static bool ambiguous(const SymbolBlock& block, uint32_t position);

    static BlockVerdict classify(const SymbolBlock& block, uint32_t position, uint16_t epoch);

    const PathCounters& counters(int path) const { return path_counters[path]; }

private:
    struct Entry {
        uint8_t dibit   = 0;
        bool    present = false;
    };

    std::array<std::array<std::array<Entry, carrier_fifo_carriers>, carrier_fifo_paths>,
               carrier_fifo_depth> store;
    std::array<PathCounters, carrier_fifo_paths> path_counters{};
};

}  // namespace flagtail
