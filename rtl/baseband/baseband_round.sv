// ============================================================================
// baseband_round.sv
// Round half up, shift and saturate to 18 bits
// ============================================================================
`default_nettype none

module baseband_round #(
    parameter int WIDTH = 40,
    parameter int SHIFT = 17
) (
    input  wire logic signed [WIDTH-1:0] value,
    output logic signed [17:0]           result
);

    localparam logic signed [WIDTH:0] HALF = (WIDTH + 1)'(1) <<< (SHIFT - 1);

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [WIDTH:0]       extended;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [WIDTH-SHIFT:0] shifted;

    assign extended = value + HALF;
    assign shifted  = extended[WIDTH:SHIFT];

    wire fits = shifted[WIDTH-SHIFT:17] == {(WIDTH - SHIFT - 16){shifted[WIDTH-SHIFT]}};

    assign result = fits ? shifted[17:0] : (shifted[WIDTH-SHIFT] ? -18'sd131072 : 18'sd131071);

endmodule

`default_nettype wire
