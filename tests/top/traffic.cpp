// ============================================================================
// traffic.cpp
// Carrier settings, symbol blocks and the replayed reference
// ============================================================================
#include "traffic.hpp"

#include <algorithm>

#include "registers.hpp"

namespace tb {

bool Traffic::configure(Checks& checks, int path, int carrier, double frequency_hz, uint16_t gain) {
    const uint32_t base = registers::path_base[path] + registers::carrier_settings +
                          registers::carrier_stride * static_cast<uint32_t>(carrier);
    const uint32_t word = flagtail::frequency_word(frequency_hz);
    const auto answers = rig_.host.transact({{command_write, base + 0x4, word, 0},
                                             {command_write, base + 0x8, gain, 0},
                                             {command_write, base + 0x0, 0x3, 0}});
    bool good = answers.has_value();
    for (size_t n = 0; good && n < answers->size(); ++n) good = (*answers)[n].status == status_done;
    if (!checks.expect(good, "settings of path " + std::to_string(path) + " carrier " + std::to_string(carrier)))
        return false;

    SentSettings sent;
    sent.path = path;
    sent.carrier = carrier;
    sent.settings.enable = true;
    sent.settings.frequency = word;
    sent.settings.gain = gain;
    sent.symbol_count = symbol_count();
    settings_.push_back(sent);
    return true;
}

SymbolBlock Traffic::block(int path, int carrier, uint32_t stamp, size_t length, uint16_t epoch) {
    SymbolBlock block;
    block.path = static_cast<uint8_t>(path);
    block.carrier = static_cast<uint8_t>(carrier);
    block.epoch = epoch;
    block.stamp = stamp;
    for (size_t n = 0; n < length; ++n) block.dibits.push_back(static_cast<uint8_t>(random_() & 3));
    return block;
}

void Traffic::send(const SymbolBlock& block, bool corrupt) {
    Bench& bench = rig_.bench;
    const uint64_t sent_before = bench.phy_source.frames_sent();
    rig_.host.send_block(block, SendOptions{corrupt, true, minimum_gap});
    bench.scheduler.run_while([&] { return bench.phy_source.frames_sent() == sent_before; },
                              bench.now() + microseconds(50));

    // The FIFO decides once the FCS has been checked, a few cycles later
    SentBlock sent;
    sent.block = block;
    sent.corrupt = corrupt;
    sent.position = symbol_count();
    flagtail::SymbolBlock model{block.path, block.carrier, block.epoch, block.stamp, block.dibits};
    sent.verdict = flagtail::CarrierFifo::classify(model, sent.position, epoch());
    sent.ambiguous = flagtail::CarrierFifo::ambiguous(model, sent.position);
    blocks_.push_back(sent);
}

std::array<std::vector<ExpectedSample>, 2> Traffic::expected(uint64_t samples, int taps, int pulse_length,
                                                             const std::array<flagtail::Predistorter, 2>* tables) const {
    std::array<std::vector<ExpectedSample>, 2> streams;
    std::array<ReferencePath, 2> paths = {ReferencePath(taps, pulse_length), ReferencePath(taps, pulse_length)};
    if (tables)
        for (int path = 0; path < 2; ++path) paths[path].predistorter() = (*tables)[path];

    // Blocks enter the FIFO model in the order the FPGA decided them
    flagtail::CarrierFifo fifo;
    std::vector<SentBlock> pending(blocks_.begin(), blocks_.end());
    std::vector<SentSettings> settings(settings_.begin(), settings_.end());
    const uint16_t epoch_now = epoch();

    for (uint64_t sample = 0; sample < samples; ++sample) {
        const bool tick = paths[0].symbol_tick();
        const uint32_t symbol = paths[0].symbol_count();

        // Settings landed while this symbol was the current one
        for (auto it = settings.begin(); it != settings.end();) {
            if (tick && it->symbol_count < symbol) {
                paths[it->path].baseband().set_pending(it->carrier, it->settings);
                it = settings.erase(it);
            } else {
                ++it;
            }
        }
        for (auto it = pending.begin(); it != pending.end();) {
            if (tick && it->position <= symbol) {
                if (!it->corrupt) {
                    flagtail::SymbolBlock model{it->block.path, it->block.carrier, it->block.epoch, it->block.stamp,
                                                it->block.dibits};
                    fifo.write(model, it->position, epoch_now);
                }
                it = pending.erase(it);
            } else {
                ++it;
            }
        }

        flagtail::TickSymbols read;
        if (tick) read = fifo.read(symbol);
        for (int path = 0; path < 2; ++path) {
            flagtail::SymbolInput input;
            if (tick) {
                input.valid = true;
                for (int carrier = 0; carrier < flagtail::carrier_fifo_carriers; ++carrier) {
                    input.dibits |= static_cast<uint16_t>(read.dibit[path][carrier] << (2 * carrier));
                    if (read.present[path][carrier]) input.present |= static_cast<uint8_t>(1u << carrier);
                }
            }
            const auto output = paths[path].step(input);
            if (output) streams[path].push_back(*output);
        }
    }
    return streams;
}

}  // namespace tb
