// ============================================================================
// phy_reset_timer.sv
// PHY hardware reset, stretched after power-up
// ============================================================================

module phy_reset_timer #(
    parameter int PULSE_CYCLES = ethernet_pkg::PHY_RESET_PULSE_CYCLES
) (
    input  logic clk_eth,
    /* verilator lint_off SYNCASYNCNET */
    input  logic reset_phy,
    /* verilator lint_on SYNCASYNCNET */
    input  logic phy_reset,
    output logic phy_reset_n
);

    // Set asynchronously, so that the pin falls with the board reset or the
    // PLL lock even while clk_eth is stopped. The timed clk_eth reset does
    // not reach these registers.
    localparam int COUNT_BITS = $clog2(PULSE_CYCLES + 1);

    logic [COUNT_BITS-1:0] remaining;
    logic                  holding;

    always_ff @(posedge clk_eth or posedge reset_phy) begin
        if (reset_phy) begin
            remaining   <= COUNT_BITS'(PULSE_CYCLES);
            holding     <= 1'b1;
            phy_reset_n <= 1'b0;
        end else begin
            if (remaining != '0)
                remaining <= remaining - 1'b1;
            holding     <= remaining != '0;
            phy_reset_n <= !(holding || phy_reset);
        end
    end

endmodule
