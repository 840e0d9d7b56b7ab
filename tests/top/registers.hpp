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
constexpr uint32_t mac_fcs_errors = 0x001044;
constexpr uint32_t mac_runts = 0x001048;
constexpr uint32_t events_base = 0x002000;
constexpr uint32_t path_base[2] = {0x010000, 0x020000};
constexpr uint32_t observation_base = 0x030000;
constexpr uint32_t capture_base = 0x040000;
constexpr uint32_t core_base = 0x050000;

// ----------------------------------------------------------------------------
// System block
// ----------------------------------------------------------------------------
constexpr uint32_t identity = 0x000000;
constexpr uint32_t version = 0x000004;
constexpr uint32_t scratch = 0x000008;
constexpr uint32_t reset_hold = 0x00000C;
constexpr uint32_t reset_state = 0x000010;
constexpr uint32_t coupler = 0x000014;
constexpr uint32_t system_unlisted = 0x000018;

constexpr uint32_t identity_value = 0x46544450;  // "FTDP"
constexpr uint32_t version_value = 0x00010000;

// reset_hold and reset_state bits
constexpr uint32_t hold_sample = 1u << 0;
constexpr uint32_t hold_adc = 1u << 1;
constexpr uint32_t hold_eth = 1u << 2;
constexpr uint32_t hold_eth_rx = 1u << 3;
constexpr uint32_t hold_ctl = 1u << 4;

// ----------------------------------------------------------------------------
// Clock monitor block
// ----------------------------------------------------------------------------
constexpr uint32_t transmit_enable = 0x000100;
constexpr uint32_t clock_status = 0x000104;
constexpr uint32_t clock_faults = 0x000108;
constexpr uint32_t reference_count = 0x00010C;
constexpr uint32_t sample_clock_count = 0x000110;
constexpr uint32_t adc_clock_count = 0x000114;
constexpr uint32_t eth_rx_clock_count = 0x000118;

// clock_status and clock_faults bits
constexpr uint32_t reference_present = 1u << 0;
constexpr uint32_t reference_in_limits = 1u << 1;
constexpr uint32_t sample_pll_locked = 1u << 2;
constexpr uint32_t first_window_measured = 1u << 10;
constexpr uint32_t mute_condition = 1u << 11;

// ----------------------------------------------------------------------------
// SPI master
// ----------------------------------------------------------------------------
constexpr uint32_t spi_control = 0x000200;
constexpr uint32_t spi_transmit = 0x000204;
constexpr uint32_t spi_receive = 0x000208;
constexpr uint32_t spi_status = 0x00020C;

// ----------------------------------------------------------------------------
// MDIO master and PHY control
// ----------------------------------------------------------------------------
constexpr uint32_t mdio_address = 0x000280;
constexpr uint32_t mdio_write_data = 0x000284;
constexpr uint32_t mdio_command = 0x000288;
constexpr uint32_t mdio_read_data = 0x00028C;
constexpr uint32_t mdio_status = 0x000290;
constexpr uint32_t mdio_unlisted = 0x000294;
constexpr uint32_t phy_control = 0x001008;

// ----------------------------------------------------------------------------
// Events block
// ----------------------------------------------------------------------------
constexpr uint32_t event_time_low = 0x002000;
constexpr uint32_t event_time_high = 0x002004;
constexpr uint32_t event_control = 0x002008;
constexpr uint32_t event_flush = 0x00200C;
constexpr uint32_t log_status = 0x002010;
constexpr uint32_t log_count_low = 0x002014;
constexpr uint32_t log_count_high = 0x002018;
constexpr uint32_t log_address = 0x00201C;
constexpr uint32_t log_data = 0x002020;
constexpr uint32_t log_lost = 0x002024;
constexpr uint32_t log_available = 1u << 0;
constexpr uint32_t log_overflow = 1u << 1;
constexpr uint32_t log_records = 513;
constexpr uint32_t epoch_register = 0x002030;
constexpr uint32_t observation_register = 0x002034;

// ----------------------------------------------------------------------------
// Core control block
// ----------------------------------------------------------------------------
constexpr uint32_t core_control = 0x050000;
constexpr uint32_t core_status = 0x050004;
constexpr uint32_t core_imem_address = 0x050010;
constexpr uint32_t core_imem_data = 0x050014;
constexpr uint32_t core_hold = 1u << 0;
constexpr uint32_t core_halted = 1u << 1;

// ----------------------------------------------------------------------------
// Transmit path layout, offsets from the path base
// ----------------------------------------------------------------------------
constexpr uint32_t carrier_settings = 0x0000;
constexpr uint32_t carrier_stride = 16;
constexpr uint32_t fifo_status = 0x0100;
constexpr uint32_t fifo_blocks_written = 0x0104;
constexpr uint32_t fifo_old_epoch = 0x0108;
constexpr uint32_t fifo_late = 0x010C;
constexpr uint32_t fifo_ahead = 0x0110;
constexpr uint32_t fifo_refused = 0x0114;
constexpr uint32_t fifo_read_position = 0x0144;
constexpr uint32_t cancellation_control = 0x0400;
constexpr uint32_t cfr_threshold = 0x0400;
constexpr uint32_t cfr_pulse_bank = 0x0404;
constexpr uint32_t cfr_config = 0x0408;
constexpr uint32_t cfr_peaks = 0x040C;
constexpr uint32_t predistorter_control = 0x0800;

// Bank state, pulse at 0x0480 and gain table at 0x0880
constexpr uint32_t pulse_bank_state = 0x0480;
constexpr uint32_t table_bank_state = 0x0880;
constexpr uint32_t bank_control = 0x00;
constexpr uint32_t bank_status = 0x04;
constexpr uint32_t bank_swap_count_low = 0x08;
constexpr uint32_t bank_request_swap = 1;
constexpr uint32_t bank_request_confirm = 2;
constexpr uint32_t bank_active = 1u << 0;
constexpr uint32_t bank_confirmed = 1u << 2;
constexpr uint32_t bank_swap_pending = 1u << 3;
constexpr uint32_t bank_mark_pending = 1u << 4;
constexpr uint32_t bank_writable = 1u << 5;
constexpr uint32_t bank_write_bank = 1u << 6;
constexpr uint32_t pulse_window = 0x4000;
constexpr uint32_t table_window = 0x8000;
constexpr uint32_t table_entries = 256;
constexpr uint32_t table_taps = 4;

// Taps of the design under test, which the bench is built for
#ifndef FLAGTAIL_TAPS
#define FLAGTAIL_TAPS 4
#endif
constexpr int design_taps = FLAGTAIL_TAPS;
constexpr uint32_t capture_size = capture_base + 0x2C;

// Table entry address: 8 bytes per entry, I word then Q word
constexpr uint32_t table_entry(int path, int tap, int entry) {
    return path_base[path] + table_window + 8u * (static_cast<uint32_t>(tap) * table_entries + static_cast<uint32_t>(entry));
}

// Unmapped: inside no block
constexpr uint32_t unmapped = 0x800000;

}  // namespace tb::registers
