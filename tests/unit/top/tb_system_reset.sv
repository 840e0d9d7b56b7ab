// ============================================================================
// tb_system_reset.sv
// Testbench of the timed Ethernet and clk_ctl resets
// ============================================================================

`timescale 1ns/1ps

module tb_system_reset;

    logic clk_sample = 0;
    logic clk_adc = 0;
    logic clk_eth = 0;
    logic clk_eth_rx = 0;
    logic clk_ctl = 0;
    logic board_reset_n = 0;

    always #6.25 clk_sample = !clk_sample;
    always #6.17 clk_adc = !clk_adc;
    always #4 clk_eth = !clk_eth;
    always #4.02 clk_eth_rx = !clk_eth_rx;
    always #10 clk_ctl = !clk_ctl;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic reset_sample, reset_adc, reset_eth, reset_eth_rx, reset_ctl;
    logic hold_sample, hold_adc, hold_eth, hold_eth_rx, hold_ctl;
    logic control_reset_request;

    logic        request_valid = 0;
    logic        request_ready;
    logic        request_write = 0;
    logic [23:0] request_address = 0;
    logic [31:0] request_data = 0;
    logic        response_valid;
    logic [31:0] response_data;
    logic        response_error;

    reset_controller resets (
        .board_reset_n, .sample_pll_locked (1'b1), .eth_pll_locked (1'b1),
        .reference_fault (1'b0), .adc_clock_fault (1'b0),
        .hold_sample, .hold_adc, .hold_eth, .hold_eth_rx, .hold_ctl,
        .clk_sample, .clk_adc, .clk_eth, .clk_eth_rx, .clk_ctl,
        .reset_sample, .reset_adc, .reset_eth, .reset_eth_rx, .reset_ctl
    );

    control_reset_request control_reset (
        .clk_eth, .reset_in (!board_reset_n), .request (control_reset_request), .hold_ctl
    );

    /* verilator lint_off PINCONNECTEMPTY */
    system_registers registers (
        .clk_ctl, .reset_ctl,
        .request_valid, .request_ready, .request_write, .request_address, .request_data,
        .response_valid, .response_data, .response_error,
        .reset_sample, .reset_adc, .reset_eth, .reset_eth_rx,
        .hold_sample, .hold_adc, .hold_eth, .hold_eth_rx, .control_reset_request,
        .coupler_select (), .coupler_changed (),
        .reference_present (1'b1), .reference_frequency_ok (1'b1),
        .sample_present (1'b1), .sample_frequency_ok (1'b1),
        .adc_present (1'b1), .adc_frequency_ok (1'b1),
        .eth_rx_present (1'b1), .eth_rx_frequency_ok (1'b1),
        .sample_pll_locked (1'b1), .eth_pll_locked (1'b1), .measured (1'b1),
        .reference_count ('0), .sample_count ('0), .adc_count ('0), .eth_rx_count ('0),
        .mute (1'b0), .bank_ready (1'b1),
        .observation_valid (1'b0), .observation_fault (1'b0), .observation_slip (1'b0),
        .adc_frame_error (1'b0),
        .transmit_enable ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Reset pulse measurement
    // ------------------------------------------------------------------------

    realtime rise [5];
    realtime fall [5];
    int      pulses [5];
    logic [4:0] reset_now;

    assign reset_now = {reset_ctl, reset_eth_rx, reset_eth, reset_adc, reset_sample};

    for (genvar k = 0; k < 5; k++) begin : measure
        always @(posedge reset_now[k]) begin rise[k] = $realtime; pulses[k]++; end
        always @(negedge reset_now[k]) fall[k] = $realtime;
    end

    // ------------------------------------------------------------------------
    // Bus access
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic access(input logic write, input logic [23:0] address, input logic [31:0] data,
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

    task automatic check(input string what, input bit condition);
        if (!condition) begin
            errors++;
            $display("  failed: %s", what);
        end
    endtask

    logic [31:0] value;
    logic        error;
    realtime     answered;

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    initial begin
        for (int k = 0; k < 5; k++) pulses[k] = 0;
        #200 board_reset_n = 1;
        wait (!reset_ctl && !reset_eth);
        #500;
        for (int k = 0; k < 5; k++) pulses[k] = 0;

        // Ethernet reset over the network releases itself
        access(1, 24'h00000C, 32'h4, value, error);
        answered = $realtime;
        check("Ethernet reset write answered without error", !error);
        check("Ethernet reset not before the answer", !reset_eth);
        access(0, 24'h00000C, 0, value, error);
        check("reset_hold reads bit 2 while timed", value == 32'h4);
        access(1, 24'h00000C, 32'h10, value, error);
        check("second timed request refused", error);
        #40000;
        $display("Ethernet: %0d pulse, %0.0f ns after the answer, %0.0f ns long", pulses[2],
                 rise[2] - answered, fall[2] - rise[2]);
        check("one Ethernet pulse", pulses[2] == 1 && !reset_eth);
        check("Ethernet pulse after 20 us", rise[2] - answered > 20000.0);
        check("Ethernet pulse at least 1.2 us", fall[2] - rise[2] > 1200.0);
        check("no other domain reset", pulses[0] == 0 && pulses[1] == 0 && pulses[3] == 0 && pulses[4] == 0);
        access(0, 24'h00000C, 0, value, error);
        check("reset_hold bit 2 clear after the pulse", value == 32'h0);

        // Ethernet receive reset alone
        access(1, 24'h00000C, 32'h8, value, error);
        #40000;
        $display("Ethernet receive: %0d pulse, %0.0f ns long", pulses[3], fall[3] - rise[3]);
        check("one Ethernet receive pulse", pulses[3] == 1 && !reset_eth_rx && pulses[2] == 1);

        // clk_ctl reset alone, then an access in the first cycle after it
        access(1, 24'h000008, 32'h1234_5678, value, error);
        access(1, 24'h00000C, 32'h10, value, error);
        answered = $realtime;
        check("clk_ctl reset write answered without error", !error);
        wait (reset_ctl);
        wait (!reset_ctl);
        request_valid   <= 1;
        request_write   <= 0;
        request_address <= 24'h000008;
        @(posedge clk_ctl);
        check("request accepted in the first cycle after reset_ctl", request_ready);
        request_valid <= 0;
        @(posedge clk_ctl);
        check("scratch read in the first cycle after reset_ctl", response_valid && !response_error &&
              response_data == 32'h0);
        $display("clk_ctl: %0d pulse, %0.0f ns after the answer, %0.0f ns long", pulses[4],
                 rise[4] - answered, fall[4] - rise[4]);
        check("one clk_ctl pulse", pulses[4] == 1);
        check("clk_ctl pulse at least 1.2 us", fall[4] - rise[4] > 1200.0);
        #20000;
        check("no second clk_ctl pulse", pulses[4] == 1 && !reset_ctl);
        check("no other domain reset", pulses[0] == 0 && pulses[1] == 0 && pulses[2] == 1 && pulses[3] == 1);

        // Sample and ADC holds stay levels
        access(1, 24'h00000C, 32'h3, value, error);
        #2000;
        check("sample and ADC held", reset_sample && reset_adc);
        access(1, 24'h00000C, 32'h0, value, error);
        #2000;
        check("sample and ADC released", !reset_sample && !reset_adc);

        if (errors != 0) $fatal(1, "tb_system_reset FAILED with %0d errors", errors);
        $display("tb_system_reset PASSED");
        $finish;
    end

    initial begin
        #400000;
        $fatal(1, "tb_system_reset FAILED: time-out");
    end

endmodule
