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
