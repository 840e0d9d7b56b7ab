// ============================================================================
// event_bridge.sv
// Staged writes into clk_sample and the event log
// ============================================================================

module event_bridge #(
    parameter int QUEUE_LOG2 = 4,
    parameter int LOG_LOG2   = 4
) (
    // clk_ctl side
    input  logic             clk_ctl,
    // Each reset also asserts a view of itself in the other clock
    /* verilator lint_off SYNCASYNCNET */
    input  logic             reset_ctl,
    /* verilator lint_on SYNCASYNCNET */
    output logic             sample_in_reset,

    input  logic             stage_valid,
    output logic             stage_ready,
    input  logic [2:0]       stage_kind,
    input  logic             stage_path,
    input  logic [23:0]      stage_address,
    input  logic [31:0]      stage_data,
    input  logic [47:0]      stage_time,
    input  logic             stage_asap,

    output logic             log_valid,
    input  logic             log_pop,
    output logic [47:0]      log_count,
    output logic [2:0]       log_kind,
    output logic             log_late,
    output logic             log_path,
    output logic [23:0]      log_address,
    output logic [31:0]      log_data,
    output logic             log_overflow,

    // clk_sample side
    input  logic             clk_sample,
    /* verilator lint_off SYNCASYNCNET */
    input  logic             reset_sample,
    /* verilator lint_on SYNCASYNCNET */
    input  logic             sample_strobe,
    input  logic [47:0]      sample_count,

    output logic             shadow_write,
    output logic [2:0]       shadow_kind,
    output logic             shadow_path,
    output logic [23:0]      shadow_address,
    output logic [31:0]      shadow_data,

    // Swap records: table path 0, table path 1, pulse path 0, pulse path 1.
    // Each count holds until the next swap of its bank pair, a drain later.
    input  logic [3:0]       swap_event,
    input  logic [3:0][47:0] swap_event_count,
    input  logic [3:0]       swap_event_bank,

    // Every record as it is written to the log
    output logic             record_valid,
    output logic [108:0]     record
);

    localparam logic [2:0] KIND_TABLE   = 3'd2;
    localparam logic [2:0] KIND_PULSE   = 3'd3;

    // ------------------------------------------------------------------------
    // Reset coupling
    // ------------------------------------------------------------------------

    // Both ends of each queue are held in reset while either domain is. The
    // view of the other reset asserts asynchronously, so it arrives before
    // that side's pointer returns to zero, and a reset of one side alone
    // never leaves the pointers apart.
    logic       ctl_in_reset;
    logic       queue_reset_ctl;
    logic       queue_reset_sample;
    logic [3:0] ctl_alive;
    logic [3:0] sample_alive;

    reset_sync sample_reset_view (
        .clk       (clk_ctl),
        .reset_in  (reset_sample),
        .reset_out (sample_in_reset)
    );

    reset_sync ctl_reset_view (
        .clk       (clk_sample),
        .reset_in  (reset_ctl),
        .reset_out (ctl_in_reset)
    );

    assign queue_reset_ctl    = reset_ctl || sample_in_reset;
    assign queue_reset_sample = reset_sample || ctl_in_reset;

    // Each read side waits four cycles after its coupled reset, until the
    // synchronized write pointer of the other side has settled at zero.
    always_ff @(posedge clk_sample) begin
        if (queue_reset_sample)
            ctl_alive <= '0;
        else
            ctl_alive <= {ctl_alive[2:0], 1'b1};
    end

    always_ff @(posedge clk_ctl) begin
        if (queue_reset_ctl)
            sample_alive <= '0;
        else
            sample_alive <= {sample_alive[2:0], 1'b1};
    end

    // ------------------------------------------------------------------------
    // Staging queue into clk_sample
    // ------------------------------------------------------------------------

    localparam int STAGE_WIDTH = 48 + 1 + 3 + 1 + 24 + 32;

    logic                   queue_valid;
    logic                   queue_pop;
    logic [STAGE_WIDTH-1:0] queue_word;
    logic                   queue_ready;

    cdc_fifo #(.WIDTH(STAGE_WIDTH), .DEPTH_LOG2(QUEUE_LOG2)) stage_queue (
        .write_clk   (clk_ctl),
        .write_reset (queue_reset_ctl),
        .write_valid (stage_valid),
        .write_ready (queue_ready),
        .write_data  ({stage_time, stage_asap, stage_kind, stage_path,
                       stage_address, stage_data}),
        .read_clk    (clk_sample),
        .read_reset  (queue_reset_sample),
        .read_valid  (queue_valid),
        .read_ready  (queue_pop),
        .read_data   (queue_word)
    );

    assign stage_ready = queue_ready;

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    // The head of the queue is moved into a register, so that the count
    // comparison starts from flip-flops and not from the LUT RAM.
    logic                   head_valid;
    logic [STAGE_WIDTH-1:0] head;
    logic [47:0]            head_time;
    logic                   head_asap;
    logic [2:0]             head_kind;
    logic                   head_path;
    logic [23:0]            head_address;
    logic [31:0]            head_data;
    logic [47:0]            elapsed;
    logic                   reached;
    logic                   due;
    logic                   head_seen;
    logic                   head_late;

    assign {head_time, head_asap, head_kind, head_path, head_address, head_data} = head;

    // Reached when the count is at or past the requested time, modulo 2^48
    assign elapsed   = sample_count - head_time;
    assign reached   = head_asap || !elapsed[47];
    assign due       = head_valid && sample_strobe && reached;
    assign queue_pop = queue_valid && ctl_alive[3] && (!head_valid || due);

    always_ff @(posedge clk_sample) begin
        if (queue_reset_sample) begin
            head_valid <= 1'b0;
        end else if (queue_pop) begin
            head_valid <= 1'b1;
            head       <= queue_word;
        end else if (due) begin
            head_valid <= 1'b0;
        end
    end

    // An event whose time has already passed when it reaches the head is
    // marked late and applied at the first strobe that qualifies.
    always_ff @(posedge clk_sample) begin
        if (queue_reset_sample) begin
            head_seen <= 1'b0;
            head_late <= 1'b0;
        end else if (due) begin
            head_seen <= 1'b0;
        end else if (head_valid && sample_strobe && !head_seen) begin
            head_seen <= 1'b1;
            head_late <= !head_asap && !elapsed[47] && elapsed != '0;
        end
    end

    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            shadow_write   <= 1'b0;
            shadow_kind    <= '0;
            shadow_path    <= 1'b0;
            shadow_address <= '0;
            shadow_data    <= '0;
        end else begin
            shadow_write <= due;
            if (due) begin
                shadow_kind    <= head_kind;
                shadow_path    <= head_path;
                shadow_address <= head_address;
                shadow_data    <= head_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Log collector
    // ------------------------------------------------------------------------

    logic [3:0]       swap_held;
    logic [3:0]       swap_held_bank;
    logic             late_now;

    logic        swap_pick_valid;
    logic [1:0]  swap_pick;
    logic [23:0] swap_address;

    always_comb begin
        swap_pick_valid = |swap_held;
        swap_pick       = 2'd0;
        for (int s = 3; s >= 0; s--)
            if (swap_held[s])
                swap_pick = 2'(s);
    end

    assign swap_address = {4'h0, swap_pick[0] ? 4'h2 : 4'h1,
                           swap_pick[1] ? 16'h0480 : 16'h0880};

    assign late_now = head_seen ? head_late
                                : !head_asap && !elapsed[47] && elapsed != '0;

    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            record_valid <= 1'b0;
            record       <= '0;
            swap_held    <= '0;
        end else begin
            record_valid <= 1'b0;

            for (int s = 0; s < 4; s++)
                if (swap_event[s]) begin
                    swap_held[s]       <= 1'b1;
                    swap_held_bank[s]  <= swap_event_bank[s];
                end

            // Staged events go first, since swaps are a drain apart
            if (due) begin
                record_valid <= 1'b1;
                record       <= {sample_count, head_kind, late_now,
                                 head_path, head_address, head_data};
            end else if (swap_pick_valid) begin
                record_valid <= 1'b1;
                record       <= {swap_event_count[swap_pick],
                                 swap_pick[1] ? KIND_PULSE : KIND_TABLE, 1'b0,
                                 swap_pick[0], swap_address, 31'd0,
                                 swap_held_bank[swap_pick]};
                swap_held[swap_pick] <= swap_event[swap_pick];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Log queue into clk_ctl
    // ------------------------------------------------------------------------

    logic         log_ready;
    logic         log_head;
    logic [108:0] log_word;
    logic         overflow_sample;

    cdc_fifo #(.WIDTH(109), .DEPTH_LOG2(LOG_LOG2)) log_queue (
        .write_clk   (clk_sample),
        .write_reset (queue_reset_sample),
        .write_valid (record_valid),
        .write_ready (log_ready),
        .write_data  (record),
        .read_clk    (clk_ctl),
        .read_reset  (queue_reset_ctl),
        .read_valid  (log_head),
        .read_ready  (log_pop && log_valid),
        .read_data   (log_word)
    );

    assign log_valid = log_head && sample_alive[3];
    assign {log_count, log_kind, log_late, log_path, log_address, log_data} = log_word;

    // A record that finds the log full is lost, and the overflow flag stays
    // set until the next reset_sample, because replay is no longer exact.
    // Records dropped while clk_ctl is in reset do not count, as that reset
    // drops every unread record anyway.
    always_ff @(posedge clk_sample) begin
        if (reset_sample)
            overflow_sample <= 1'b0;
        else if (record_valid && !log_ready && !ctl_in_reset)
            overflow_sample <= 1'b1;
    end

    cdc_sync overflow_sync (
        .clk (clk_ctl),
        .in  (overflow_sample),
        .out (log_overflow)
    );

endmodule
