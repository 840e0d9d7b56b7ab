// ============================================================================
// event_bridge_formal.sv
// Proof of the registered queue head comparison
// ============================================================================

module event_bridge_formal (
    input  logic             clk,
    input  logic             reset,
    input  logic [47:0]      restart_count,
    input  logic             reset_ctl,
    input  logic             stage_valid,
    input  logic [2:0]       stage_kind,
    input  logic             stage_path,
    input  logic [23:0]      stage_address,
    input  logic [31:0]      stage_data,
    input  logic [47:0]      stage_time,
    input  logic             stage_asap,
    input  logic             stage_stale,
    input  logic             flush_request,
    input  logic             log_pop,
    input  logic             slot_boundary,
    input  logic [3:0]       swap_event,
    input  logic [3:0][47:0] swap_event_count,
    input  logic [3:0]       swap_event_bank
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

    // clk_ctl is the same clock here. Every queue, synchronizer and reset
    // view is cut by the script, so whatever clk_ctl does reaches the
    // clk_sample side only as free values.
    /* verilator lint_off PINCONNECTEMPTY */
    event_bridge unit (
        .clk_ctl             (clk),
        .reset_ctl           (reset_ctl),
        .sample_in_reset     (),
        .stage_valid         (stage_valid),
        .stage_ready         (),
        .stage_refused       (),
        .stage_kind          (stage_kind),
        .stage_path          (stage_path),
        .stage_address       (stage_address),
        .stage_data          (stage_data),
        .stage_time          (stage_time),
        .stage_asap          (stage_asap),
        .stage_stale         (stage_stale),
        .beyond_horizon      (),
        .flush_request       (flush_request),
        .flush_busy          (),
        .log_valid           (),
        .log_pop             (log_pop),
        .log_count           (),
        .log_kind            (),
        .log_late            (),
        .log_path            (),
        .log_address         (),
        .log_data            (),
        .log_lost            (),
        .slot_count          (),
        .clk_sample          (clk),
        .reset_sample        (reset),
        .sample_strobe       (sample_strobe),
        .sample_count        (sample_count),
        .slot_boundary       (slot_boundary),
        .shadow_write        (),
        .shadow_kind         (),
        .shadow_path         (),
        .shadow_address      (),
        .shadow_data         (),
        .shadow_next_write   (),
        .shadow_next_kind    (),
        .shadow_next_path    (),
        .shadow_next_address (),
        .shadow_next_data    (),
        .swap_event          (swap_event),
        .swap_event_count    (swap_event_count),
        .swap_event_bank     (swap_event_bank),
        .record_valid        (),
        .record              ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Registered comparison equals the direct one
    // ------------------------------------------------------------------------

    logic [47:0] elapsed;
    logic        examined;

    assign elapsed  = sample_count - unit.head_time;
    assign examined = started && !sample_strobe && unit.timed_head_valid;

    always_comb
        if (examined) begin
            reached_direct: assert (unit.reached == !elapsed[47]);
            nonzero_direct: assert (unit.elapsed_nonzero == (sample_count != unit.head_time));
        end

    // Every outcome across the wrap of the count must be reachable, or the
    // proof holds vacuously
    always_comb
        if (examined) begin
            cover (unit.reached && sample_count < unit.head_time);
            cover (!unit.reached && sample_count > unit.head_time);
            cover (unit.reached && !unit.elapsed_nonzero);
        end

endmodule
