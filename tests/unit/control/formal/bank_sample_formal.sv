// ============================================================================
// bank_sample_formal.sv
// Proof of the registered swap time comparison
// ============================================================================

module bank_sample_formal (
    input  logic        clk,
    input  logic        reset,
    input  logic [47:0] restart_count,
    input  logic        want_select,
    input  logic        want_good,
    input  logic [47:0] swap_time,
    input  logic        swap_asap
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // Asserted in the first cycle and, as reset_leaf gives it, at least two
    // cycles long. Later resets may come at any time.
    logic       started = 1'b0;
    logic       reset_past;
    logic [1:0] reset_length = 2'd0;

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

    logic        sample_strobe;
    logic [47:0] sample_count;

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

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------

    /* verilator lint_off PINCONNECTEMPTY */
    bank_sample #(.DRAIN_CYCLES(32)) unit (
        .clk_sample    (clk),
        .reset_sample  (reset),
        .sample_strobe (sample_strobe),
        .sample_count  (sample_count),
        .want_select   (want_select),
        .want_good     (want_good),
        .swap_time     (swap_time),
        .swap_asap     (swap_asap),
        .bank_select   (),
        .echo_select   (),
        .echo_good     (),
        .echo_count    (),
        .swap_event    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Registered comparison equals the direct one
    // ------------------------------------------------------------------------

    logic [47:0] difference;
    logic        scheduled;

    assign difference = sample_count - unit.time_held;
    // Encoding of SCHEDULED, since a hierarchical reference to the enum
    // member does not elaborate in read_slang
    assign scheduled  = unit.state == 2'd1;

    always_comb
        if (started && sample_strobe && scheduled)
            reached_direct: assert (unit.reached == !difference[47]);

    // The result also holds in every strobe that does not follow a reset
    // cycle, which does not depend on the state encoding above
    always_comb
        if (started && sample_strobe && !reset_past)
            reached_any_state: assert (unit.reached == !difference[47]);

    // Both outcomes across the wrap of the count must be reachable, or the
    // proof holds vacuously
    always_comb
        if (started && sample_strobe && scheduled) begin
            cover (unit.reached && sample_count < unit.time_held);
            cover (!unit.reached && sample_count > unit.time_held);
        end

endmodule
