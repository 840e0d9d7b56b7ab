// ============================================================================
// control.sv
// Register bus, events, shadows and bank state
// ============================================================================

module control #(
    parameter int TAPS               = 4,
    parameter int TABLE_READ_LATENCY = 2,
    parameter int TABLE_DRAIN_CYCLES = 32,
    parameter int PULSE_DRAIN_CYCLES = 3200,
    parameter int SHADOW_READ_LATENCY = 1,
    parameter int BLOCKS             = 4
) (
    // ------------------------------------------------------------------------
    // clk_ctl
    // ------------------------------------------------------------------------

    input  logic                  clk_ctl,
    input  logic                  reset_ctl,

    // Masters: 0 control core, 1 Ethernet bridge
    input  logic [1:0]            master_request_valid,
    output logic [1:0]            master_request_ready,
    input  logic [1:0]            master_request_write,
    input  logic [1:0][23:0]      master_request_address,
    input  logic [1:0][31:0]      master_request_data,
    output logic [1:0]            master_response_valid,
    output logic [31:0]           master_response_data,
    output logic                  master_response_error,

    // Blocks outside this unit: system, monitors, SPI, Ethernet and, when
    // BLOCKS is 5, the control core
    output logic [BLOCKS-1:0]       block_request_valid,
    input  logic [BLOCKS-1:0]       block_request_ready,
    output logic                    block_request_write,
    output logic                    block_request_master,
    output logic [23:0]             block_request_address,
    output logic [31:0]             block_request_data,
    input  logic [BLOCKS-1:0]       block_response_valid,
    input  logic [BLOCKS-1:0][31:0] block_response_data,
    input  logic [BLOCKS-1:0]       block_response_error,
    input  logic [BLOCKS-1:0]       block_available,

    // Targets held by the adaptation loop, and host writes refused for them
    input  logic [2:0]              guard,
    output logic                    guard_refused,

    // Carrier FIFO status, path offsets 0x0100 to 0x03FF
    output logic [1:0]            fifo_request_valid,
    input  logic [1:0]            fifo_request_ready,
    output logic [1:0]            fifo_request_write,
    output logic [1:0][23:0]      fifo_request_address,
    output logic [1:0][31:0]      fifo_request_data,
    input  logic [1:0]            fifo_response_valid,
    input  logic [1:0][31:0]      fifo_response_data,
    input  logic [1:0]            fifo_response_error,

    // Observation status in clk_ctl
    input  logic                  observation_valid,
    input  logic                  slip,

    output logic [15:0]           sample_epoch,
    output logic                  bank_ready,

    // Predistorter table ports
    output logic [1:0]            table_write,
    output logic [1:0]            table_bank,
    output logic [1:0][1:0]       table_tap,
    output logic [1:0][7:0]       table_entry,
    output logic [1:0][17:0]      table_i,
    output logic [1:0][17:0]      table_q,
    output logic [1:0]            table_read,
    input  logic [1:0][17:0]      table_read_i,
    input  logic [1:0][17:0]      table_read_q,

    // Peak cancellation pulse ports
    output logic [1:0]            pulse_write,
    output logic [1:0]            pulse_bank,
    output logic [1:0][9:0]       pulse_index,
    output logic [1:0][17:0]      pulse_i,
    output logic [1:0][17:0]      pulse_q,

    // ------------------------------------------------------------------------
    // clk_sample
    // ------------------------------------------------------------------------

    input  logic                  clk_sample,
    input  logic                  reset_sample,
    input  logic                  sample_strobe,
    input  logic [47:0]           sample_count,
    input  logic                  slot_boundary,

    output logic [1:0]            table_bank_select,
    output logic [1:0]            pulse_bank_select,

    output logic                  shadow_write,
    output logic [2:0]            shadow_kind,
    output logic                  shadow_path,
    output logic [23:0]           shadow_address,
    output logic [31:0]           shadow_data,

    output logic                  shadow_next_write,
    output logic [2:0]            shadow_next_kind,
    output logic                  shadow_next_path,
    output logic [23:0]           shadow_next_address,
    output logic [31:0]           shadow_next_data,

    output logic                  shadow_read,
    output logic [23:0]           shadow_read_address,
    input  logic [31:0]           shadow_read_data,

    output logic                  record_valid,
    output logic [108:0]          record
);

    localparam int SLAVES = 10;

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    logic [SLAVES-1:0]       slave_request_valid;
    logic [SLAVES-1:0]       slave_request_ready;
    logic                    slave_request_write;
    logic [23:0]             slave_request_address;
    logic [31:0]             slave_request_data;
    logic                    slave_request_master;
    logic [SLAVES-1:0]       slave_response_valid;
    logic [SLAVES-1:0][31:0] slave_response_data;
    logic [SLAVES-1:0]       slave_response_error;
    logic [SLAVES-1:0]       slave_available;

    register_bus #(.SLAVES(SLAVES)) bus (
        .clk_ctl                (clk_ctl),
        .reset_ctl              (reset_ctl),
        .master_request_valid   (master_request_valid),
        .master_request_ready   (master_request_ready),
        .master_request_write   (master_request_write),
        .master_request_address (master_request_address),
        .master_request_data    (master_request_data),
        .master_response_valid  (master_response_valid),
        .master_response_data   (master_response_data),
        .master_response_error  (master_response_error),
        .slave_request_valid    (slave_request_valid),
        .slave_request_ready    (slave_request_ready),
        .slave_request_write    (slave_request_write),
        .slave_request_address  (slave_request_address),
        .slave_request_data     (slave_request_data),
        .slave_request_master   (slave_request_master),
        .slave_response_valid   (slave_response_valid),
        .slave_response_data    (slave_response_data),
        .slave_response_error   (slave_response_error),
        .slave_available        (slave_available),
        .guard                  (guard),
        .guard_refused          (guard_refused)
    );

    assign block_request_valid[3:0] = slave_request_valid[3:0];
    assign block_request_write      = slave_request_write;
    assign block_request_master     = slave_request_master;
    assign block_request_address    = slave_request_address;
    assign block_request_data       = slave_request_data;

    assign slave_request_ready[3:0]  = block_request_ready[3:0];
    assign slave_response_valid[3:0] = block_response_valid[3:0];
    assign slave_response_data[3:0]  = block_response_data[3:0];
    assign slave_response_error[3:0] = block_response_error[3:0];

    // The blocks in clk_ctl answer a domain in reset themselves
    assign slave_available[8:0] = {5'b11111, block_available[3:0]};

    // Core control block at 0x050000, answered with an error in cycle 1
    // until the top level connects it
    if (BLOCKS > 4) begin : core_block
        assign block_request_valid[4] = slave_request_valid[9];
        assign slave_request_ready[9]  = block_request_ready[4];
        assign slave_response_valid[9] = block_response_valid[4];
        assign slave_response_data[9]  = block_response_data[4];
        assign slave_response_error[9] = block_response_error[4];
        assign slave_available[9]      = block_available[4];
    end else begin : no_core_block
        /* verilator lint_off UNUSEDSIGNAL */
        logic request_dropped;
        /* verilator lint_on UNUSEDSIGNAL */
        assign request_dropped         = slave_request_valid[9];
        assign slave_request_ready[9]  = 1'b0;
        assign slave_response_valid[9] = 1'b0;
        assign slave_response_data[9]  = '0;
        assign slave_response_error[9] = 1'b0;
        assign slave_available[9]      = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Events block
    // ------------------------------------------------------------------------

    logic        sample_in_reset;
    logic [47:0] event_time;
    logic        event_asap;
    logic        event_stale;
    logic        beyond_horizon;
    logic        flush_request;
    logic        flush_busy;
    logic [15:0] log_lost;
    logic [47:0] slot_count;
    logic        observation_lost;
    logic        log_valid;
    logic        log_pop;
    logic [47:0] log_count;
    logic [2:0]  log_kind;
    logic        log_late;
    logic        log_path;
    logic [23:0] log_address;
    logic [31:0] log_data;
    logic [1:0]  path_bank_ready;

    event_registers events (
        .clk_ctl           (clk_ctl),
        .reset_ctl         (reset_ctl),
        .sample_in_reset   (sample_in_reset),
        .request_valid     (slave_request_valid[4]),
        .request_ready     (slave_request_ready[4]),
        .request_write     (slave_request_write),
        .request_master    (slave_request_master),
        .request_address   (slave_request_address),
        .request_data      (slave_request_data),
        .response_valid    (slave_response_valid[4]),
        .response_data     (slave_response_data[4]),
        .response_error    (slave_response_error[4]),
        .event_time        (event_time),
        .event_asap        (event_asap),
        .event_stale       (event_stale),
        .flush_request     (flush_request),
        .flush_busy        (flush_busy),
        .log_valid         (log_valid),
        .log_pop           (log_pop),
        .log_count         (log_count),
        .log_kind          (log_kind),
        .log_late          (log_late),
        .log_path          (log_path),
        .log_address       (log_address),
        .log_data          (log_data),
        .log_lost          (log_lost),
        .slot_count        (slot_count),
        .observation_valid (observation_valid),
        .slip              (slip),
        .observation_lost  (observation_lost),
        .bank_ready        (bank_ready),
        .sample_epoch      (sample_epoch)
    );

    // Banks loaded since the last reset, for the transmit enables
    assign bank_ready = &path_bank_ready;

    // ------------------------------------------------------------------------
    // Transmit path blocks
    // ------------------------------------------------------------------------

    logic [3:0]             stage_valid;
    logic [3:0][2:0]        stage_kind;
    logic [3:0][23:0]       stage_address;
    logic [3:0][31:0]       stage_data;
    logic                   stage_ready;
    logic                   stage_refused;
    logic [3:0]             read_valid;
    logic [3:0][23:0]       read_address;
    logic                   read_ready;
    logic                   read_done;
    logic [31:0]            read_result;

    logic [1:0][1:0]        want_select;
    logic [1:0][1:0]        want_good;
    logic [1:0][1:0][47:0]  swap_time;
    logic [1:0][1:0]        swap_asap;
    logic [1:0][1:0]        echo_select;
    logic [1:0][1:0]        echo_good;
    logic [1:0][1:0][47:0]  echo_count;
    logic [1:0][1:0]        bank_select;
    logic [1:0][1:0]        swap_event;

    for (genvar p = 0; p < 2; p++) begin : path
        path_registers #(
            .PATH               (p == 1),
            .TAPS               (TAPS),
            .TABLE_READ_LATENCY (TABLE_READ_LATENCY)
        ) registers (
            .clk_ctl              (clk_ctl),
            .reset_ctl            (reset_ctl),
            .sample_in_reset      (sample_in_reset),
            .request_valid        (slave_request_valid[5 + p]),
            .request_ready        (slave_request_ready[5 + p]),
            .request_write        (slave_request_write),
            .request_master       (slave_request_master),
            .request_address      (slave_request_address),
            .request_data         (slave_request_data),
            .response_valid       (slave_response_valid[5 + p]),
            .response_data        (slave_response_data[5 + p]),
            .response_error       (slave_response_error[5 + p]),
            .fifo_request_valid   (fifo_request_valid[p]),
            .fifo_request_ready   (fifo_request_ready[p]),
            .fifo_request_write   (fifo_request_write[p]),
            .fifo_request_address (fifo_request_address[p]),
            .fifo_request_data    (fifo_request_data[p]),
            .fifo_response_valid  (fifo_response_valid[p]),
            .fifo_response_data   (fifo_response_data[p]),
            .fifo_response_error  (fifo_response_error[p]),
            .stage_valid          (stage_valid[p]),
            .stage_ready          (stage_ready),
            .stage_refused        (stage_refused),
            .stage_kind           (stage_kind[p]),
            .stage_address        (stage_address[p]),
            .stage_data           (stage_data[p]),
            .read_valid           (read_valid[p]),
            .read_ready           (read_ready),
            .read_address         (read_address[p]),
            .read_done            (read_done),
            .read_result          (read_result),
            .event_time           (event_time),
            .event_asap           (event_asap),
            .beyond_horizon       (beyond_horizon),
            .observation_lost     (observation_lost),
            .want_select          (want_select[p]),
            .want_good            (want_good[p]),
            .swap_time            (swap_time[p]),
            .swap_asap            (swap_asap[p]),
            .echo_select          (echo_select[p]),
            .echo_good            (echo_good[p]),
            .echo_count           (echo_count[p]),
            .bank_ready           (path_bank_ready[p]),
            .table_write          (table_write[p]),
            .table_bank           (table_bank[p]),
            .table_tap            (table_tap[p]),
            .table_entry          (table_entry[p]),
            .table_i              (table_i[p]),
            .table_q              (table_q[p]),
            .table_read           (table_read[p]),
            .table_read_i         (table_read_i[p]),
            .table_read_q         (table_read_q[p]),
            .pulse_write          (pulse_write[p]),
            .pulse_bank           (pulse_bank[p]),
            .pulse_index          (pulse_index[p]),
            .pulse_i              (pulse_i[p]),
            .pulse_q              (pulse_q[p])
        );

        // Gain table bank (kind 0) and pulse bank (kind 1) in clk_sample
        for (genvar k = 0; k < 2; k++) begin : kind
            bank_sample #(
                .DRAIN_CYCLES (k == 0 ? TABLE_DRAIN_CYCLES : PULSE_DRAIN_CYCLES)
            ) sample_side (
                .clk_sample       (clk_sample),
                .reset_sample     (reset_sample),
                .sample_strobe    (sample_strobe),
                .sample_count     (sample_count),
                .want_select      (want_select[p][k]),
                .want_good        (want_good[p][k]),
                .swap_time        (swap_time[p][k]),
                .swap_asap        (swap_asap[p][k]),
                .bank_select      (bank_select[p][k]),
                .echo_select      (echo_select[p][k]),
                .echo_good        (echo_good[p][k]),
                .echo_count       (echo_count[p][k]),
                .swap_event       (swap_event[p][k])
            );
        end

        assign table_bank_select[p] = bank_select[p][0];
        assign pulse_bank_select[p] = bank_select[p][1];
    end

    // ------------------------------------------------------------------------
    // Observation and capture blocks
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 2; b++) begin : held
        shadow_block #(
            .HAS_CAPTURE_START (b == 1)
        ) block (
            .clk_ctl         (clk_ctl),
            .reset_ctl       (reset_ctl),
            .sample_in_reset (sample_in_reset),
            .request_valid   (slave_request_valid[7 + b]),
            .request_ready   (slave_request_ready[7 + b]),
            .request_write   (slave_request_write),
            .request_address (slave_request_address),
            .request_data    (slave_request_data),
            .response_valid  (slave_response_valid[7 + b]),
            .response_data   (slave_response_data[7 + b]),
            .response_error  (slave_response_error[7 + b]),
            .stage_valid     (stage_valid[2 + b]),
            .stage_ready     (stage_ready),
            .stage_refused   (stage_refused),
            .stage_kind      (stage_kind[2 + b]),
            .stage_address   (stage_address[2 + b]),
            .stage_data      (stage_data[2 + b]),
            .read_valid      (read_valid[2 + b]),
            .read_ready      (read_ready),
            .read_address    (read_address[2 + b]),
            .read_done       (read_done),
            .read_result     (read_result)
        );
    end

    // ------------------------------------------------------------------------
    // Crossings into clk_sample
    // ------------------------------------------------------------------------

    // The bus serves one request at a time, so at most one block stages or
    // reads in any cycle and the sources can be merged by OR.
    logic        merged_stage_valid;
    logic [2:0]  merged_stage_kind;
    logic        merged_stage_path;
    logic [23:0] merged_stage_address;
    logic [31:0] merged_stage_data;
    logic        merged_read_valid;
    logic [23:0] merged_read_address;

    always_comb begin
        merged_stage_valid   = |stage_valid;
        merged_stage_kind    = '0;
        merged_stage_path    = stage_valid[1];
        merged_stage_address = '0;
        merged_stage_data    = '0;
        merged_read_valid    = |read_valid;
        merged_read_address  = '0;
        for (int s = 0; s < 4; s++) begin
            if (stage_valid[s]) begin
                merged_stage_kind    |= stage_kind[s];
                merged_stage_address |= stage_address[s];
                merged_stage_data    |= stage_data[s];
            end
            if (read_valid[s])
                merged_read_address |= read_address[s];
        end
    end

    event_bridge bridge (
        .clk_ctl          (clk_ctl),
        .reset_ctl        (reset_ctl),
        .sample_in_reset  (sample_in_reset),
        .stage_valid      (merged_stage_valid),
        .stage_ready      (stage_ready),
        .stage_refused    (stage_refused),
        .stage_kind       (merged_stage_kind),
        .stage_path       (merged_stage_path),
        .stage_address    (merged_stage_address),
        .stage_data       (merged_stage_data),
        .stage_time       (event_time),
        .stage_asap       (event_asap),
        .stage_stale      (event_stale),
        .beyond_horizon   (beyond_horizon),
        .flush_request    (flush_request),
        .flush_busy       (flush_busy),
        .log_valid        (log_valid),
        .log_pop          (log_pop),
        .log_count        (log_count),
        .log_kind         (log_kind),
        .log_late         (log_late),
        .log_path         (log_path),
        .log_address      (log_address),
        .log_data         (log_data),
        .log_lost         (log_lost),
        .slot_count       (slot_count),
        .clk_sample       (clk_sample),
        .reset_sample     (reset_sample),
        .sample_strobe    (sample_strobe),
        .sample_count     (sample_count),
        .slot_boundary    (slot_boundary),
        .shadow_write     (shadow_write),
        .shadow_kind      (shadow_kind),
        .shadow_path      (shadow_path),
        .shadow_address   (shadow_address),
        .shadow_data      (shadow_data),
        .shadow_next_write   (shadow_next_write),
        .shadow_next_kind    (shadow_next_kind),
        .shadow_next_path    (shadow_next_path),
        .shadow_next_address (shadow_next_address),
        .shadow_next_data    (shadow_next_data),
        .swap_event       ({swap_event[1][1], swap_event[0][1],
                            swap_event[1][0], swap_event[0][0]}),
        .swap_event_count ({echo_count[1][1], echo_count[0][1],
                            echo_count[1][0], echo_count[0][0]}),
        .swap_event_bank  ({bank_select[1][1], bank_select[0][1],
                            bank_select[1][0], bank_select[0][0]}),
        .record_valid     (record_valid),
        .record           (record)
    );

    shadow_read_bridge #(.READ_LATENCY(SHADOW_READ_LATENCY)) reader (
        .clk_ctl             (clk_ctl),
        .reset_ctl           (reset_ctl),
        .sample_in_reset     (sample_in_reset),
        .read_valid          (merged_read_valid),
        .read_ready          (read_ready),
        .read_address        (merged_read_address),
        .read_done           (read_done),
        .read_data           (read_result),
        .clk_sample          (clk_sample),
        .reset_sample        (reset_sample),
        .shadow_read         (shadow_read),
        .shadow_read_address (shadow_read_address),
        .shadow_read_data    (shadow_read_data)
    );

endmodule
