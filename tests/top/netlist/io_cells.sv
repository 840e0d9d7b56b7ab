// ============================================================================
// io_cells.sv
// I/O register and delay models for netlist simulation
// ============================================================================

// Same cycle behaviour as the behavioural branches of ddr_in and ddr_out,
// so the netlist and the RTL give the bench the same pin timing.

module IDDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter string GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic D,
    input  logic SCLK,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic RST,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic Q0,
    output logic Q1
);

    logic rise_sample;
    logic fall_sample;

    always_ff @(posedge SCLK)
        rise_sample <= D;

    always_ff @(negedge SCLK)
        fall_sample <= D;

    always_ff @(posedge SCLK) begin
        Q0 <= rise_sample;
        Q1 <= fall_sample;
    end

endmodule

module ODDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter string GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic SCLK,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic RST,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic D0,
    input  logic D1,
    output logic Q
);

    logic rise_hold;
    logic fall_hold;

    always_ff @(posedge SCLK) begin
        rise_hold <= D0;
        fall_hold <= D1;
    end

    assign Q = SCLK ? rise_hold : fall_hold;

endmodule

// The input delay is a pin timing setting with no cycle effect
module DELAYG #(
    /* verilator lint_off UNUSEDPARAM */
    parameter string DEL_MODE  = "USER_DEFINED",
    parameter int    DEL_VALUE = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic A,
    output logic Z
);

    assign Z = A;

endmodule

// Tri-state buffer that synthesis leaves on the MDIO data pin
module \$_TBUF_ (
    input  logic A,
    input  logic E,
    output logic Y
);

    assign Y = E ? A : 1'bz;

endmodule
