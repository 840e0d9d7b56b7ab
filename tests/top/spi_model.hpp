// ============================================================================
// spi_model.hpp
// SPI device in mode 0, MSB first
// ============================================================================
#pragma once

#include <cstdint>

namespace tb {

class SpiDevice {
public:
    // Word sent back, MSB first, from the bit at length - 1
    uint32_t response = 0;
    int response_length = 32;

    // Select low: the first bit goes out at once
    void select(bool low, uint8_t& miso) {
        if (low && !selected_) {
            received_ = 0;
            bits_ = 0;
            sent_ = 0;
            drive(miso);
        }
        if (!low && selected_) ++transfers_;
        selected_ = low;
    }

    // Sample MOSI on the rising edge, drive the next bit on the falling edge
    void clock_edge(bool rising, uint8_t mosi, uint8_t& miso) {
        if (rising) {
            received_ = (received_ << 1) | (mosi & 1u);
            ++bits_;
        } else {
            drive(miso);
        }
    }

    bool selected() const { return selected_; }
    uint64_t received() const { return received_; }
    int bits() const { return bits_; }
    int transfers() const { return transfers_; }

private:
    void drive(uint8_t& miso) {
        const int bit = response_length - 1 - sent_++;
        miso = bit >= 0 ? static_cast<uint8_t>((response >> bit) & 1u) : 0;
    }

    bool selected_ = false;
    uint64_t received_ = 0;
    int bits_ = 0;
    int sent_ = 0;
    int transfers_ = 0;
};

}  // namespace tb
