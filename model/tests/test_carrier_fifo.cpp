// ============================================================================
// test_carrier_fifo.cpp
// Checks of the carrier FIFO model and frame helpers
// ============================================================================
#include <cstdio>
#include <cstring>

#include "flagtail/carrier_fifo.hpp"
#include "flagtail/frames.hpp"

using namespace flagtail;

static int failures = 0;

static void check(bool condition, const char* name) {
    std::printf("%-58s %s\n", name, condition ? "pass" : "FAIL");
    if (!condition) ++failures;
}

static SymbolBlock make_block(uint8_t path, uint8_t carrier, uint16_t epoch, uint32_t stamp,
                              size_t count, uint8_t seed) {
    SymbolBlock block{path, carrier, epoch, stamp, {}};
    for (size_t n = 0; n < count; ++n) block.dibits.push_back(uint8_t((seed + 3 * n) & 3));
    return block;
}

int main() {
    // ------------------------------------------------------------------------
    // Frame helpers
    // ------------------------------------------------------------------------

    const char* text = "123456789";
    check(crc32(reinterpret_cast<const uint8_t*>(text), std::strlen(text)) == 0xCBF43926u,
          "crc32 check value of 123456789");

    SymbolBlock short_block = make_block(1, 5, 7, 100, 5, 2);
    Bytes frame = ethernet_frame(mac_default, mac_broadcast, ethertype_flagtail,
                                 symbol_block_payload(short_block, 9));
    check(frame.size() == 64, "short frame padded to 64 bytes");
    check(fcs_good(frame), "fcs of a built frame is good");
    frame[20] ^= 0x10;
    check(!fcs_good(frame), "fcs catches a flipped bit");

    Bytes payload = symbol_block_payload(short_block, 9);
    check(payload.size() == 14 + 2 && payload[14] == 0x93 && payload[15] == 0x80,
          "dibits packed four per byte, first in bits 7:6");

    // ------------------------------------------------------------------------
    // Placement and gaps
    // ------------------------------------------------------------------------

    CarrierFifo fifo;
    const uint16_t epoch = 3;
    SymbolBlock block = make_block(0, 2, epoch, 10, 8, 1);
    check(fifo.write(block, 0, epoch) == BlockVerdict::Written, "on-time block written");

    bool placed = true;
    for (uint32_t count = 0; count < 20; ++count) {
        TickSymbols symbols = fifo.read(count);
        const bool inside = count >= 10 && count < 18;
        placed = placed && symbols.present[0][2] == inside;
        if (inside) placed = placed && symbols.dibit[0][2] == block.dibits[count - 10];
        placed = placed && !symbols.present[1][2] && !symbols.present[0][3];
    }
    check(placed, "symbols leave at their stamped counts");
    check(fifo.counters(0).gaps[2] == 12, "gaps counted on the carrier");

    // Every read clears, so nothing replays one depth later
    bool replayed = false;
    for (uint32_t count = 20; count < 20 + carrier_fifo_depth; ++count)
        replayed = replayed || fifo.read(count).present[0][2];
    check(!replayed, "no replay 2048 symbols later");

    // ------------------------------------------------------------------------
    // Drops
    // ------------------------------------------------------------------------

    CarrierFifo edges;
    check(edges.write(make_block(0, 0, epoch, 500, 4, 0), 500, epoch) == BlockVerdict::Late,
          "stamp equal to the position is late");
    check(edges.write(make_block(0, 0, epoch, 499, 4, 0), 500, epoch) == BlockVerdict::Late,
          "stamp behind the position is late");
    check(edges.write(make_block(0, 0, epoch, 501, 4, 0), 500, epoch) == BlockVerdict::Written,
          "stamp one ahead is on time");
    check(edges.write(make_block(0, 1, epoch, 500 + 2047 - 9, 10, 0), 500, epoch) ==
              BlockVerdict::Written,
          "last symbol 2047 ahead is written");
    check(edges.write(make_block(0, 1, epoch, 500 + 2048 - 9, 10, 0), 500, epoch) ==
              BlockVerdict::Ahead,
          "last symbol 2048 ahead is dropped");
    check(edges.write(make_block(1, 1, epoch - 1, 600, 10, 0), 500, epoch) ==
              BlockVerdict::OldEpoch,
          "old epoch is dropped");
    check(edges.counters(0).late == 2 && edges.counters(0).ahead == 1 &&
              edges.counters(1).old_epoch == 1 && edges.counters(0).written == 2,
          "drop counters by path");

    // Stamps wrap modulo 2^32
    CarrierFifo wrap;
    check(wrap.write(make_block(1, 7, epoch, 0xFFFFFFFEu, 6, 2), 0xFFFFFFF0u, epoch) ==
              BlockVerdict::Written,
          "block across the stamp wrap is written");
    check(wrap.read(0xFFFFFFFFu).present[1][7] && wrap.read(3).present[1][7] &&
              !wrap.read(4).present[1][7],
          "block across the wrap plays in order");

    // ------------------------------------------------------------------------
    // Flush and ambiguity
    // ------------------------------------------------------------------------

    CarrierFifo flushed;
    flushed.write(make_block(0, 4, epoch, 40, 20, 0), 30, epoch);
    flushed.flush();
    bool empty = true;
    for (uint32_t count = 30; count < 70; ++count) empty = empty && !flushed.read(count).present[0][4];
    check(empty, "flush empties every entry");

    check(CarrierFifo::ambiguous(make_block(0, 0, epoch, 101, 4, 0), 100),
          "stamp one ahead is within the uncertainty window");
    check(!CarrierFifo::ambiguous(make_block(0, 0, epoch, 102, 4, 0), 100),
          "stamp two ahead is decided alike");
    check(CarrierFifo::ambiguous(make_block(0, 0, epoch, 100 + 2048 - 3, 4, 0), 100),
          "last symbol at the far edge is within the window");

    std::printf("test_carrier_fifo: %d failures\n", failures);
    return failures == 0 ? 0 : 1;
}
