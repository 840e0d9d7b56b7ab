// ============================================================================
// tb_ethernet_reset.sv
// Four-state check of Ethernet outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tb_ethernet_reset;

    logic clk_eth_rx = 1'b0;
    logic clk_eth    = 1'b0;
    logic clk_sample = 1'b0;
    logic clk_ctl    = 1'b0;

    // Half periods, the receive clock slightly fast
    always #3.999 clk_eth_rx = !clk_eth_rx;
    always #4.000 clk_eth    = !clk_eth;
    always #6.250 clk_sample = !clk_sample;
    always #10.00 clk_ctl    = !clk_ctl;

    logic                 reset_eth_rx = 1'b1;
    logic                 reset_eth    = 1'b1;
    logic                 reset_sample = 1'b1;
    logic                 reset_ctl    = 1'b1;
    logic                 symbol_tick  = 1'b0;
    logic [31:0]          symbol_count = '0;
    logic                 rgmii_tx_clock;
    logic                 rgmii_tx_control;
    logic [3:0]           rgmii_tx_data;
    logic                 phy_reset_n;
    logic                 symbol_valid;
    logic [1:0][7:0][1:0] symbol_dibit;
    logic [1:0][7:0]      symbol_present;
    logic                 bridge_request_valid;
    logic                 bridge_request_write;
    logic [23:0]          bridge_request_address;
    logic [31:0]          bridge_request_data;
    logic                 mac_request_ready;
    logic                 mac_response_valid;
    logic [31:0]          mac_response_data;
    logic                 mac_response_error;
    logic                 fifo_request_ready;
    logic                 fifo_response_valid;
    logic [31:0]          fifo_response_data;
    logic                 fifo_response_error;

    ethernet_subsystem dut (
        .clk_eth_rx             (clk_eth_rx),
        .reset_eth_rx           (reset_eth_rx),
        .rgmii_rx_control       (1'b0),
        .rgmii_rx_data          (4'd0),
        .clk_eth                (clk_eth),
        .reset_eth              (reset_eth),
        .rgmii_tx_clock         (rgmii_tx_clock),
        .rgmii_tx_control       (rgmii_tx_control),
        .rgmii_tx_data          (rgmii_tx_data),
        .reset_phy              (reset_eth),
        .phy_reset_n            (phy_reset_n),
        .clk_sample             (clk_sample),
        .reset_sample           (reset_sample),
        .symbol_tick            (symbol_tick),
        .symbol_count           (symbol_count),
        .symbol_valid           (symbol_valid),
        .symbol_dibit           (symbol_dibit),
        .symbol_present         (symbol_present),
        .clk_ctl                (clk_ctl),
        .reset_ctl              (reset_ctl),
        .sample_epoch           (16'd1),
        .bridge_request_valid   (bridge_request_valid),
        .bridge_request_ready   (1'b0),
        .bridge_request_write   (bridge_request_write),
        .bridge_request_address (bridge_request_address),
        .bridge_request_data    (bridge_request_data),
        .bridge_response_valid  (1'b0),
        .bridge_response_data   (32'd0),
        .bridge_response_error  (1'b0),
        .mac_request_valid      (1'b0),
        .mac_request_ready      (mac_request_ready),
        .mac_request_write      (1'b0),
        .mac_request_address    (24'd0),
        .mac_request_data       (32'd0),
        .mac_response_valid     (mac_response_valid),
        .mac_response_data      (mac_response_data),
        .mac_response_error     (mac_response_error),
        .fifo_request_valid     (1'b0),
        .fifo_request_ready     (fifo_request_ready),
        .fifo_request_write     (1'b0),
        .fifo_request_address   (24'd0),
        .fifo_request_data      (32'd0),
        .fifo_response_valid    (fifo_response_valid),
        .fifo_response_data     (fifo_response_data),
        .fifo_response_error    (fifo_response_error)
    );

    // ------------------------------------------------------------------------
    // Timebase stand-in, a tick every 64 cycles
    // ------------------------------------------------------------------------

    logic [5:0] tick_timer = '0;

    always @(posedge clk_sample) begin
        if (reset_sample) begin
            tick_timer   <= '0;
            symbol_tick  <= 1'b0;
            symbol_count <= '0;
        end else begin
            tick_timer  <= tick_timer + 6'd1;
            symbol_tick <= tick_timer == 6'd63;
            if (symbol_tick)
                symbol_count <= symbol_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int unknown = 0;
    int valid_seen = 0;

    task automatic check_known(input logic value, input string name);
        if ($isunknown(value)) begin
            if (unknown < 10)
                $display("unknown %s at %0t", name, $realtime);
            unknown++;
        end
    endtask

    always @(posedge clk_eth) begin
        if (!reset_eth) begin
            check_known(rgmii_tx_clock, "rgmii_tx_clock");
            check_known(rgmii_tx_control, "rgmii_tx_control");
            check_known(^rgmii_tx_data, "rgmii_tx_data");
            check_known(phy_reset_n, "phy_reset_n");
        end
    end

    always @(posedge clk_sample) begin
        if (!reset_sample) begin
            check_known(symbol_valid, "symbol_valid");
            if (symbol_valid) begin
                valid_seen++;
                check_known(^symbol_present, "symbol_present");
                check_known(^symbol_dibit, "symbol_dibit");
            end
        end
    end

    always @(posedge clk_ctl) begin
        if (!reset_ctl) begin
            check_known(bridge_request_valid, "bridge_request_valid");
            check_known(mac_request_ready, "mac_request_ready");
            check_known(mac_response_valid, "mac_response_valid");
            check_known(fifo_request_ready, "fifo_request_ready");
            check_known(fifo_response_valid, "fifo_response_valid");
        end
    end

    initial begin
        #200;
        reset_ctl = 1'b0;
        #20;
        reset_eth_rx = 1'b0;
        reset_eth = 1'b0;
        #20;
        reset_sample = 1'b0;
        #100000;
        if (unknown == 0 && valid_seen > 20) begin
            $display("four-state reset check: no unknown control output, %0d symbol strobes", valid_seen);
            $finish;
        end
        $display("four-state reset check: FAIL, %0d unknown samples, %0d symbol strobes", unknown, valid_seen);
        $fatal(1);
    end

endmodule
