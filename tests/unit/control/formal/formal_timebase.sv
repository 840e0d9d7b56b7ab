// ============================================================================
// formal_timebase.sv
// Reset and timebase assumptions of the comparison proofs
// ============================================================================

module formal_timebase (
    input  logic        clk,
    input  logic        reset,
    input  logic [47:0] restart_count,
    output logic        started,
    output logic        reset_past,
    output logic        sample_strobe,
    output logic [47:0] sample_count
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // Asserted in the first cycle and, as reset_leaf gives it, at least two
    // cycles long. Later resets may come at any time.
    logic [1:0] reset_length = 2'd0;

    initial started = 1'b0;

    always_ff @(posedge clk) begin
        started      <= 1'b1;
        reset_past   <= reset;
        reset_length <= !reset ? 2'd0 : reset_length == 2'd2 ? 2'd2 : reset_length + 2'd1;
    end

    always_comb begin
        if (!started)
            assume (reset);
        if (!reset && reset_length != 2'd0)
            assume (reset_length == 2'd2);
    end

    // ------------------------------------------------------------------------
    // Timebase
    // ------------------------------------------------------------------------

`ifdef REAL_TIMEBASE
    /* verilator lint_off PINCONNECTEMPTY */
    timebase timing (
        .clk           (clk),
        .reset         (reset),
        .sample_strobe (sample_strobe),
        .sample_count  (sample_count),
        .shape_strobe  (),
        .shape_phase   (),
        .symbol_tick   (),
        .symbol_count  (),
        .slot_boundary ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
`else
    // The strobe and count of the timebase, except that a reset loads any
    // count (restart_count) and holds it, where the timebase loads zero.
    // Every count is then a possible first count, so the wrap of the count
    // modulo 2^48 lies within a few cycles of a reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            sample_strobe <= 1'b1;
            if (!reset_past)
                sample_count <= restart_count;
        end else begin
            sample_strobe <= !sample_strobe;
            if (sample_strobe)
                sample_count <= sample_count + 48'd1;
        end
    end
`endif

endmodule
