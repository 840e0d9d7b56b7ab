// ============================================================================
// tb_top_reset.sv
// Four-state check of the top-level control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tb_top_reset;

    logic reference_clock = 0;
    logic sim_clk_sample = 0;
    logic sim_clk_dac = 0;
    logic sim_clk_eth = 0;
    logic sim_clk_ctl = 0;
    logic adc_clock = 0;
    logic rgmii_rx_clock = 0;
    logic board_reset_n = 0;
    logic sample_locked = 0;
    logic eth_locked = 0;

    // Sample clock locked to the reference, two edges per reference period
    always #12.5 reference_clock = !reference_clock;
    always @(reference_clock) begin
        sim_clk_sample = 1;
        #6.25 sim_clk_sample = 0;
    end
    always @(posedge sim_clk_sample) begin
        #3.125 sim_clk_dac = 1;
        #6.25  sim_clk_dac = 0;
    end
    always #4    sim_clk_eth = !sim_clk_eth;
    always #10   sim_clk_ctl = !sim_clk_ctl;
    always #6.27 adc_clock = !adc_clock;
    always #4.01 rgmii_rx_clock = !rgmii_rx_clock;

    // ADC frame high during the first half of each word
    logic       adc_frame;
    logic [6:0] adc_data = 0;
    always @(adc_clock) begin
        #3.1 adc_frame = adc_clock;
        adc_data = adc_data + 7'd1;
    end

    logic [7:0] dac0_data, dac1_data;
    logic       dac0_clock, dac1_clock, dac0_frame, dac1_frame;
    logic       dac0_transmit_enable, dac1_transmit_enable;
    logic       rgmii_tx_clock, rgmii_tx_control;
    logic [3:0] rgmii_tx_data;
    logic       mdio_clock, phy_reset_n;
    wire        mdio_data;
    logic       spi_clock, spi_mosi;
    logic       dac0_spi_select_n, dac1_spi_select_n, adc_spi_select_n, coupler_select;

    pullup (mdio_data);

    flagtail_top dut (
        .reference_clock, .oscillator_clock(1'b0), .board_reset_n,
        .dac0_data, .dac0_clock, .dac0_frame, .dac0_transmit_enable,
        .dac1_data, .dac1_clock, .dac1_frame, .dac1_transmit_enable,
        .adc_clock, .adc_frame, .adc_data,
        .rgmii_tx_clock, .rgmii_tx_control, .rgmii_tx_data,
        .rgmii_rx_clock, .rgmii_rx_control(1'b0), .rgmii_rx_data(4'd0),
        .mdio_clock, .mdio_data, .phy_reset_n,
        .spi_clock, .spi_mosi, .spi_miso(1'b0),
        .dac0_spi_select_n, .dac1_spi_select_n, .adc_spi_select_n, .coupler_select,
        .sim_clk_sample, .sim_clk_dac, .sim_clk_eth, .sim_clk_ctl,
        .sim_sample_pll_locked(sample_locked), .sim_eth_pll_locked(eth_locked)
    );

    // ------------------------------------------------------------------------
    // Control outputs must be known from 2 us after the board reset ends
    // ------------------------------------------------------------------------

    logic [13:0] control_outputs;
    int          unknown_cycles = 0;
    bit          checking = 0;

    assign control_outputs = {dac0_frame, dac1_frame, dac0_transmit_enable, dac1_transmit_enable,
                              rgmii_tx_control, mdio_clock, phy_reset_n, spi_clock, spi_mosi,
                              dac0_spi_select_n, dac1_spi_select_n, adc_spi_select_n,
                              coupler_select, dac0_clock};

    always @(posedge sim_clk_ctl) begin
        if (checking && $isunknown(control_outputs)) begin
            if (unknown_cycles < 5)
                $display("%t unknown control output %b", $time, control_outputs);
            unknown_cycles++;
        end
    end

    initial begin
        #100  eth_locked = 1;
        #200  sample_locked = 1;
        #500  board_reset_n = 1;
        #2000 checking = 1;
        #20000;
        $display("control outputs after reset: %b, %0d cycles with an unknown bit",
                 control_outputs, unknown_cycles);
        if (unknown_cycles != 0 || $isunknown(dac0_data) || $isunknown(dac1_data))
            $fatal(1, "tb_top_reset FAILED");
        $display("tb_top_reset PASSED");
        $finish;
    end

endmodule
