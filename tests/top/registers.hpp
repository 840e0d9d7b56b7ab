// ============================================================================
// registers.hpp
// Register map addresses used by the top-level cases
// ============================================================================
#pragma once

#include <cstdint>

namespace tb::registers {

// ----------------------------------------------------------------------------
// Block bases
// ----------------------------------------------------------------------------
constexpr uint32_t system_base = 0x000000;
constexpr uint32_t monitor_base = 0x000100;
constexpr uint32_t spi_base = 0x000200;
constexpr uint32_t ethernet_base = 0x001000;
constexpr uint32_t events_base = 0x002000;
constexpr uint32_t path_base[2] = {0x010000, 0x020000};
constexpr uint32_t observation_base = 0x030000;
constexpr uint32_t capture_base = 0x040000;

// ----------------------------------------------------------------------------
// Transmit path layout, offsets from the path base
// ----------------------------------------------------------------------------
constexpr uint32_t carrier_settings = 0x0000;
constexpr uint32_t carrier_stride = 16;
constexpr uint32_t fifo_status = 0x0100;
constexpr uint32_t cancellation_control = 0x0400;
constexpr uint32_t predistorter_control = 0x0800;
constexpr uint32_t pulse_window = 0x4000;
constexpr uint32_t table_window = 0x8000;
constexpr uint32_t table_entries = 256;
constexpr uint32_t table_taps = 4;

// Table entry address: 8 bytes per entry, I word then Q word
constexpr uint32_t table_entry(int path, int tap, int entry) {
    return path_base[path] + table_window + 8u * (static_cast<uint32_t>(tap) * table_entries + static_cast<uint32_t>(entry));
}

// Unmapped: inside no block
constexpr uint32_t unmapped = 0x800000;

}  // namespace tb::registers
