// ============================================================================
// reset_controller.sv
// One synchronized reset per clock domain
// ============================================================================

module reset_controller (
    input  logic board_reset_n,
    input  logic sample_pll_locked,
    input  logic eth_pll_locked,

    // Level requests from clk_ctl registers and monitors
    input  logic reference_fault,
    input  logic adc_clock_fault,
    input  logic hold_sample,
    input  logic hold_adc,
    input  logic hold_eth,
    input  logic hold_eth_rx,
    input  logic hold_ctl,

    input  logic clk_sample,
    input  logic clk_adc,
    input  logic clk_eth,
    input  logic clk_eth_rx,
    input  logic clk_ctl,

    output logic reset_sample,
    output logic reset_adc,
    output logic reset_eth,
    output logic reset_eth_rx,
    output logic reset_ctl
);

    logic board_reset;
    assign board_reset = !board_reset_n;

    reset_sync sample_reset_sync (
        .clk       (clk_sample),
        .reset_in  (board_reset || !sample_pll_locked || reference_fault || hold_sample),
        .reset_out (reset_sample)
    );

    reset_sync adc_reset_sync (
        .clk       (clk_adc),
        .reset_in  (board_reset || adc_clock_fault || hold_adc),
        .reset_out (reset_adc)
    );

    reset_sync eth_reset_sync (
        .clk       (clk_eth),
        .reset_in  (board_reset || !eth_pll_locked || hold_eth),
        .reset_out (reset_eth)
    );

    reset_sync eth_rx_reset_sync (
        .clk       (clk_eth_rx),
        .reset_in  (board_reset || hold_eth_rx),
        .reset_out (reset_eth_rx)
    );

    // clk_ctl is reset only by the board, its own PLL and its timed
    // request, so that the monitors and the state held for the sample
    // domain survive the others
    reset_sync ctl_reset_sync (
        .clk       (clk_ctl),
        .reset_in  (board_reset || !eth_pll_locked || hold_ctl),
        .reset_out (reset_ctl)
    );

endmodule
