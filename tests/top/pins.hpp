// ============================================================================
// pins.hpp
// Pin values of flagtail_top seen by the testbench
// ============================================================================
#pragma once

#include <cstdint>

namespace tb {

struct TopPins {
    // Board inputs
    uint8_t reference_clock = 0;
    uint8_t oscillator_clock = 0;
    uint8_t board_reset_n = 0;

    // ADC
    uint8_t adc_clock = 0;
    uint8_t adc_frame = 0;
    uint8_t adc_data = 0;

    // RGMII receive, driven by the PHY
    uint8_t rgmii_rx_clock = 0;
    uint8_t rgmii_rx_control = 0;
    uint8_t rgmii_rx_data = 0;

    // Slow serial inputs
    uint8_t spi_miso = 0;
    uint8_t mdio_data_in = 1;

    // Simulation clocking in place of the two PLLs
    uint8_t sim_clk_sample = 0;
    uint8_t sim_clk_dac = 0;
    uint8_t sim_clk_eth = 0;
    uint8_t sim_clk_ctl = 0;
    uint8_t sim_sample_pll_locked = 0;
    uint8_t sim_eth_pll_locked = 0;

    // DAC outputs, index 0 and 1 for dac0 and dac1
    uint8_t dac_data[2] = {0, 0};
    uint8_t dac_clock[2] = {0, 0};
    uint8_t dac_frame[2] = {0, 0};
    uint8_t dac_transmit_enable[2] = {0, 0};

    // RGMII transmit, driven by the FPGA
    uint8_t rgmii_tx_clock = 0;
    uint8_t rgmii_tx_control = 0;
    uint8_t rgmii_tx_data = 0;

    // Management and configuration outputs
    uint8_t mdio_clock = 0;
    uint8_t mdio_data_out = 0;
    uint8_t mdio_data_enable = 0;
    uint8_t phy_reset_n = 0;
    uint8_t spi_clock = 0;
    uint8_t spi_mosi = 0;
    uint8_t dac_spi_select_n[2] = {1, 1};
    uint8_t adc_spi_select_n = 1;
    uint8_t coupler_select = 0;
};

}  // namespace tb
