// ============================================================================
// clock_toggle.sv
// Divide-by-eight toggle of a monitored clock
// ============================================================================

module clock_toggle (
    input  logic clk,
    output logic toggle
);

    // Power-up value instead of a reset, because the monitored clock may
    // have no reset of its own and must be measured while its domain is held
    /* verilator lint_off PROCASSINIT */
    logic [2:0] count = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
        count <= count + 3'd1;

    assign toggle = count[2];

endmodule
