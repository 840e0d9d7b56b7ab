// ============================================================================
// tb_clock_monitor.sv
// Testbench of the clock monitors and transmit enable
// ============================================================================

`timescale 1ns/1ps

module tb_clock_monitor;

    logic clk_ctl = 0;
    logic reference_clock = 0;
    logic clk_sample = 0;
    logic clk_adc = 0;
    logic clk_eth_rx = 0;
    logic reset_ctl = 1;

    real reference_half = 12.5;
    bit  reference_running = 1;

    always #10 clk_ctl = !clk_ctl;
    always #6.25 clk_sample = !clk_sample;
    always #6.26 clk_adc = !clk_adc;
    always #4 clk_eth_rx = !clk_eth_rx;
    always begin
        #(reference_half);
        if (reference_running) reference_clock = !reference_clock;
    end

    int errors = 0;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        reference_present, reference_frequency_ok, sample_present, sample_frequency_ok;
    logic        adc_present, adc_frequency_ok, eth_rx_present, eth_rx_frequency_ok;
    logic        sample_pll_locked_synced, eth_pll_locked_synced, measured;
    logic [15:0] reference_count, sample_count, adc_count, eth_rx_count;
    logic        reference_fault, adc_clock_fault, mute;

    clock_monitor monitor (
        .clk_ctl, .reset_ctl, .reference_clock, .clk_sample, .clk_adc, .clk_eth_rx,
        .sample_pll_locked(1'b1), .eth_pll_locked(1'b1),
        .reference_present, .reference_frequency_ok, .sample_present, .sample_frequency_ok,
        .adc_present, .adc_frequency_ok, .eth_rx_present, .eth_rx_frequency_ok,
        .sample_pll_locked_synced, .eth_pll_locked_synced, .measured,
        .reference_count, .sample_count, .adc_count, .eth_rx_count,
        .reference_fault, .adc_clock_fault, .mute
    );

    logic        request_valid = 0, request_ready, request_write = 0;
    logic [23:0] request_address = 0;
    logic [31:0] request_data = 0;
    logic        response_valid, response_error;
    logic [31:0] response_data;
    logic [1:0]  transmit_enable;
    logic        hold_sample, hold_adc, hold_eth, hold_eth_rx, coupler_select, coupler_changed;

    system_registers registers (
        .clk_ctl, .reset_ctl,
        .request_valid, .request_ready, .request_write, .request_address, .request_data,
        .response_valid, .response_data, .response_error,
        .reset_sample(1'b0), .reset_adc(1'b0), .reset_eth(1'b0), .reset_eth_rx(1'b0),
        .hold_sample, .hold_adc, .hold_eth, .hold_eth_rx, .coupler_select, .coupler_changed,
        .reference_present, .reference_frequency_ok, .sample_present, .sample_frequency_ok,
        .adc_present, .adc_frequency_ok, .eth_rx_present, .eth_rx_frequency_ok,
        .sample_pll_locked(sample_pll_locked_synced), .eth_pll_locked(eth_pll_locked_synced),
        .measured, .reference_count, .sample_count, .adc_count, .eth_rx_count, .mute,
        .bank_ready(1'b1), .observation_valid(1'b0), .observation_fault(1'b0), .observation_slip(1'b0),
        .adc_frame_error(1'b0),
        .transmit_enable
    );

    // ------------------------------------------------------------------------
    // Bus access
    // ------------------------------------------------------------------------

    task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                          output logic [31:0] value, output logic error);
        @(posedge clk_ctl);
        request_valid   <= 1;
        request_write   <= write;
        request_address <= address;
        request_data    <= data;
        do @(posedge clk_ctl); while (!request_ready);
        request_valid <= 0;
        do @(posedge clk_ctl); while (!response_valid);
        value = response_data;
        error = response_error;
    endtask

    logic [31:0] value;
    logic        error;

    task automatic expect_read(input logic [23:0] address, input logic [31:0] mask, input logic [31:0] expected);
        access(0, address, 0, value, error);
        if (error || (value & mask) !== expected) begin
            errors++;
            $display("%t read %h = %h (error %0d), expected %h under mask %h", $time, address, value, error, expected, mask);
        end
    endtask

    task automatic enable_both;
        access(1, 24'h000100, 3, value, error);
        if (error || transmit_enable !== 2'b11) begin
            errors++;
            $display("%t transmit enable refused", $time);
        end
    endtask

    task automatic time_mute(input string name, input real limit);
        realtime start;
        start = $realtime;
        wait (transmit_enable == 2'b00 || $realtime - start > 1000000.0);
        $display("%s: transmit enable dropped after %0.2f us (limit %0.1f us)", name, ($realtime - start) / 1000.0, limit);
        if (($realtime - start) / 1000.0 > limit) errors++;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #200 reset_ctl = 0;

        // Identity and scratch
        expect_read(24'h000000, 32'hFFFFFFFF, 32'h46544450);
        access(1, 24'h000008, 32'hA5A5_0F0F, value, error);
        expect_read(24'h000008, 32'hFFFFFFFF, 32'hA5A5_0F0F);
        access(1, 24'h000000, 0, value, error);
        if (!error) begin errors++; $display("write to identity accepted"); end
        access(0, 24'h000040, 0, value, error);
        if (!error) begin errors++; $display("unmapped read accepted"); end

        // Nominal clocks
        #250000;
        expect_read(24'h000104, 32'h0000_0DFF, 32'h0000_05FF);
        expect_read(24'h00010C, 32'hFFFF, 1000);
        $display("counts per 100 us: reference %0d, sample %0d, adc %0d, eth_rx %0d",
                 reference_count, sample_count, adc_count, eth_rx_count);
        access(1, 24'h000108, 32'h3FFF, value, error);
        enable_both();

        // Reference stops
        reference_running = 0;
        time_mute("reference stopped", 3.0);
        expect_read(24'h000108, 32'h1, 32'h1);
        access(1, 24'h000100, 3, value, error);
        if (!error || transmit_enable != 0) begin errors++; $display("enable accepted while muted"); end
        #10000 reference_running = 1;
        #250000;
        if (mute) begin errors++; $display("mute held after the reference returned"); end
        enable_both();

        // Reference 3% fast
        reference_half = 12.5 / 1.03;
        time_mute("reference 3% fast", 200.0);
        reference_half = 12.5;
        #250000;
        enable_both();

        // Reference 0.5% slow
        reference_half = 12.5 * 1.005;
        #400000;
        if (transmit_enable != 2'b11) begin errors++; $display("muted at 0.5%% offset"); end
        $display("reference 0.5%% slow: count %0d, transmit enable %b", reference_count, transmit_enable);

        if (errors != 0) $fatal(1, "tb_clock_monitor FAILED with %0d errors", errors);
        $display("tb_clock_monitor PASSED");
        $finish;
    end

endmodule
