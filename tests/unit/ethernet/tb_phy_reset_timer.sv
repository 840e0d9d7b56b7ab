// ============================================================================
// tb_phy_reset_timer.sv
// PHY reset pulse at its production length
// ============================================================================

`timescale 1ns / 1ps

module tb_phy_reset_timer #(
    parameter int PULSE_CYCLES = ethernet_pkg::PHY_RESET_PULSE_CYCLES
);

    localparam realtime PULSE_MIN = 10_000_000.0;
    localparam realtime PULSE_MAX = 10_000_100.0;

    logic clk_eth   = 1'b0;
    logic run_clock = 1'b1;
    logic reset_phy = 1'b1;
    logic phy_reset = 1'b0;
    logic phy_reset_n;
    int   failures  = 0;

    always #4.0 if (run_clock) clk_eth = !clk_eth;

    phy_reset_timer #(.PULSE_CYCLES(PULSE_CYCLES)) dut (
        .clk_eth     (clk_eth),
        .reset_phy   (reset_phy),
        .phy_reset   (phy_reset),
        .phy_reset_n (phy_reset_n)
    );

    task automatic expect_level(input logic level, input string what);
        if (phy_reset_n !== level) begin
            $display("FAIL  %s: phy_reset_n %b", what, phy_reset_n);
            failures++;
        end else begin
            $display("pass  %s", what);
        end
    endtask

    // Pulse from the release of reset_phy to the rise of the pin
    task automatic measure_pulse(input string what);
        realtime released;
        realtime risen;
        @(negedge clk_eth) reset_phy = 1'b0;
        released = $realtime;
        wait (phy_reset_n === 1'b1);
        risen = $realtime;
        if (risen - released < PULSE_MIN || risen - released > PULSE_MAX) begin
            $display("FAIL  %s: %0.3f us, allowed %0.3f to %0.3f us", what, (risen - released) / 1000.0,
                     PULSE_MIN / 1000.0, PULSE_MAX / 1000.0);
            failures++;
        end else begin
            $display("pass  %s: %0.3f us", what, (risen - released) / 1000.0);
        end
    endtask

    initial begin
        // Power-up pulse
        #100 expect_level(1'b0, "low while reset_phy is asserted");
        measure_pulse("power-up pulse");

        // PLL loss with clk_eth stopped
        #1000 run_clock = 1'b0;
        #20 reset_phy = 1'b1;
        #1 expect_level(1'b0, "falls with reset_phy while clk_eth is stopped");
        #100 run_clock = 1'b1;
        measure_pulse("pulse after the PLL relocks");

        // Register-driven reset follows phy_control bit 0
        repeat (10) @(negedge clk_eth);
        phy_reset = 1'b1;
        repeat (2) @(negedge clk_eth);
        expect_level(1'b0, "low one cycle after phy_control bit 0 is set");
        phy_reset = 1'b0;
        repeat (2) @(negedge clk_eth);
        expect_level(1'b1, "high one cycle after phy_control bit 0 is cleared");

        if (failures == 0) $display("tb_phy_reset_timer: PASSED");
        else $display("tb_phy_reset_timer: FAILED, %0d checks", failures);
        $finish;
    end

endmodule
