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
    // Reset and timebase
    // ------------------------------------------------------------------------

    logic        started;
    logic        reset_past;
    logic        sample_strobe;
    logic [47:0] sample_count;

    formal_timebase timing (
        .clk           (clk),
        .reset         (reset),
        .restart_count (restart_count),
        .started       (started),
        .reset_past    (reset_past),
        .sample_strobe (sample_strobe),
        .sample_count  (sample_count)
    );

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
