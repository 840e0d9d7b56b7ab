// ============================================================================
// carrier_fifo.cpp
// Carrier FIFO placement by stamp, bit-exact model
// ============================================================================
#include "flagtail/carrier_fifo.hpp"

namespace flagtail {

BlockVerdict CarrierFifo::classify(const SymbolBlock& block, uint32_t position,
                                   uint16_t epoch) {
    if (block.path >= carrier_fifo_paths || block.carrier >= carrier_fifo_carriers ||
        block.dibits.empty() || block.dibits.size() > 255)
        return BlockVerdict::Malformed;
    if (block.epoch != epoch) return BlockVerdict::OldEpoch;

    // Distance in symbols from the next read, modulo 2^32
    const int64_t lead = int32_t(block.stamp - position);
    if (lead <= 0) return BlockVerdict::Late;
    if (lead + int64_t(block.dibits.size()) - 1 >= carrier_fifo_depth) return BlockVerdict::Ahead;
    return BlockVerdict::Written;
}

bool CarrierFifo::ambiguous(const SymbolBlock& block, uint32_t position) {
    return classify(block, position, block.epoch) != classify(block, position + 1, block.epoch);
}

BlockVerdict CarrierFifo::write(const SymbolBlock& block, uint32_t position, uint16_t epoch) {
    const BlockVerdict verdict = classify(block, position, epoch);
    if (verdict == BlockVerdict::Malformed) return verdict;

    PathCounters& counter = path_counters[block.path];
    switch (verdict) {
    case BlockVerdict::OldEpoch: ++counter.old_epoch; return verdict;
    case BlockVerdict::Late:     ++counter.late;      return verdict;
    case BlockVerdict::Ahead:    ++counter.ahead;     return verdict;
    default: break;
    }

    ++counter.written;
    for (size_t n = 0; n < block.dibits.size(); ++n) {
        Entry& entry = store[(block.stamp + n) % carrier_fifo_depth][block.path][block.carrier];
        entry.dibit   = block.dibits[n] & 3;
        entry.present = true;
    }
    return verdict;
}

TickSymbols CarrierFifo::read(uint32_t symbol_count) {
    TickSymbols symbols;
    auto& row = store[symbol_count % carrier_fifo_depth];
    for (int path = 0; path < carrier_fifo_paths; ++path) {
        for (int carrier = 0; carrier < carrier_fifo_carriers; ++carrier) {
            Entry& entry = row[path][carrier];
            symbols.present[path][carrier] = entry.present;
            symbols.dibit[path][carrier]   = entry.present ? entry.dibit : 0;
            if (!entry.present) ++path_counters[path].gaps[carrier];
            entry = Entry{};
        }
    }
    return symbols;
}

void CarrierFifo::flush() {
    for (auto& row : store)
        for (auto& path : row)
            for (auto& entry : path) entry = Entry{};
}

}  // namespace flagtail
