// ============================================================================
// path_registers.sv
// Transmit path register block, bank state and RAM windows
// ============================================================================

module path_registers #(
    parameter logic PATH               = 1'b0,
    parameter int   TAPS               = 4,
    parameter int   TABLE_READ_LATENCY = 2,
    parameter int   TIMEOUT_CYCLES     = 512
) (
    input  logic        clk_ctl,
    input  logic        reset_ctl,
    input  logic        sample_in_reset,

    // Register bus slave
    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic        request_master,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] request_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] request_data,
    output logic        response_valid,
    output logic [31:0] response_data,
    output logic        response_error,

    // Carrier FIFO status, offsets 0x0100 to 0x03FF
    output logic        fifo_request_valid,
    input  logic        fifo_request_ready,
    output logic        fifo_request_write,
    output logic [23:0] fifo_request_address,
    output logic [31:0] fifo_request_data,
    input  logic        fifo_response_valid,
    input  logic [31:0] fifo_response_data,
    input  logic        fifo_response_error,

    // Staged writes into clk_sample
    output logic        stage_valid,
    input  logic        stage_ready,
    input  logic        stage_refused,
    output logic [2:0]  stage_kind,
    output logic [23:0] stage_address,
    output logic [31:0] stage_data,

    // Reads of sample-domain registers
    output logic        read_valid,
    input  logic        read_ready,
    output logic [23:0] read_address,
    input  logic        read_done,
    input  logic [31:0] read_result,

    // Event time from the events block
    input  logic [47:0] event_time,
    input  logic        event_asap,
    input  logic        beyond_horizon,

    // Freeze and rollback causes
    input  logic        observation_lost,

    // Bank commands and echoes, gain table then pulse
    output logic [1:0]  want_select,
    output logic [1:0]  want_good,
    output logic [1:0][47:0] swap_time,
    output logic [1:0]  swap_asap,
    input  logic [1:0]  echo_select,
    input  logic [1:0]  echo_good,
    input  logic [1:0][47:0] echo_count,
    output logic        bank_ready,

    // Predistorter table port
    output logic        table_write,
    output logic        table_bank,
    output logic [1:0]  table_tap,
    output logic [7:0]  table_entry,
    output logic [17:0] table_i,
    output logic [17:0] table_q,
    output logic        table_read,
    input  logic [17:0] table_read_i,
    input  logic [17:0] table_read_q,

    // Peak cancellation pulse port
    output logic        pulse_write,
    output logic        pulse_bank,
    output logic [9:0]  pulse_index,
    output logic [17:0] pulse_i,
    output logic [17:0] pulse_q
);

    localparam logic [2:0] KIND_CARRIER  = 3'd1;
    localparam logic [2:0] KIND_REGISTER = 3'd5;
    localparam int         TABLE        = 0;
    localparam int         PULSE        = 1;

    // ------------------------------------------------------------------------
    // Echo synchronizers
    // ------------------------------------------------------------------------

    logic [1:0] echo_select_synced;
    logic [1:0] echo_good_synced;

    cdc_sync #(.WIDTH(4)) echo_sync (
        .clk (clk_ctl),
        .in  ({echo_select, echo_good}),
        .out ({echo_select_synced, echo_good_synced})
    );

    // ------------------------------------------------------------------------
    // Bank state, gain table and pulse
    // ------------------------------------------------------------------------

    logic [1:0]        swap_request;
    logic [1:0]        confirm_request;
    logic [1:0]        swap_accept;
    logic [1:0]        confirm_accept;
    logic [1:0]        rollback;
    logic [1:0]        solve_freeze;
    logic [1:0]        kind_ready;
    logic [1:0]        kind_loaded;
    logic [1:0]        writable;
    logic [1:0]        write_bank;
    logic [1:0]        active;
    logic [1:0]        good;
    logic [1:0]        swap_pending;
    logic [1:0]        mark_pending;
    logic [1:0]        reloading;
    logic [1:0][47:0]  swap_count;
    logic [1:0][15:0]  rollback_count;

    bank_state table_state (
        .clk_ctl          (clk_ctl),
        .reset_ctl        (reset_ctl),
        .echo_select      (echo_select_synced[TABLE]),
        .echo_good        (echo_good_synced[TABLE]),
        .sample_in_reset  (sample_in_reset),
        .echo_count       (echo_count[TABLE]),
        .freeze           (solve_freeze[TABLE]),
        .observation_lost (observation_lost),
        .swap_request     (swap_request[TABLE]),
        .confirm_request  (confirm_request[TABLE]),
        .swap_accept      (swap_accept[TABLE]),
        .confirm_accept   (confirm_accept[TABLE]),
        .rollback         (rollback[TABLE]),
        .want_select      (want_select[TABLE]),
        .want_good        (want_good[TABLE]),
        .ready            (kind_ready[TABLE]),
        .loaded           (kind_loaded[TABLE]),
        .writable         (writable[TABLE]),
        .write_bank       (write_bank[TABLE]),
        .active           (active[TABLE]),
        .good             (good[TABLE]),
        .swap_pending     (swap_pending[TABLE]),
        .mark_pending     (mark_pending[TABLE]),
        .reloading        (reloading[TABLE]),
        .swap_count       (swap_count[TABLE]),
        .rollback_count   (rollback_count[TABLE])
    );

    // The pulse depends on the carrier set only, so loss of the observation
    // neither freezes nor rolls back the pulse banks. Nothing measures a
    // pulse, so each swap confirms itself once it has drained.
    bank_state pulse_state (
        .clk_ctl          (clk_ctl),
        .reset_ctl        (reset_ctl),
        .echo_select      (echo_select_synced[PULSE]),
        .echo_good        (echo_good_synced[PULSE]),
        .sample_in_reset  (sample_in_reset),
        .echo_count       (echo_count[PULSE]),
        .freeze           (solve_freeze[PULSE]),
        .observation_lost (1'b0),
        .swap_request     (swap_request[PULSE]),
        .confirm_request  (1'b1),
        .swap_accept      (swap_accept[PULSE]),
        .confirm_accept   (confirm_accept[PULSE]),
        .rollback         (rollback[PULSE]),
        .want_select      (want_select[PULSE]),
        .want_good        (want_good[PULSE]),
        .ready            (kind_ready[PULSE]),
        .loaded           (kind_loaded[PULSE]),
        .writable         (writable[PULSE]),
        .write_bank       (write_bank[PULSE]),
        .active           (active[PULSE]),
        .good             (good[PULSE]),
        .swap_pending     (swap_pending[PULSE]),
        .mark_pending     (mark_pending[PULSE]),
        .reloading        (reloading[PULSE]),
        .swap_count       (swap_count[PULSE]),
        .rollback_count   (rollback_count[PULSE])
    );

    // Held from the accepted request until the next one, so that it is stable
    // when clk_sample sees the command change. A rollback is applied as soon
    // as possible, because the count of an earlier swap may lie ahead of the
    // count of a timebase restarted since.
    always_ff @(posedge clk_ctl) begin
        for (int k = 0; k < 2; k++)
            if (swap_accept[k]) begin
                swap_time[k] <= event_time;
                swap_asap[k] <= event_asap;
            end else if (rollback[k]) begin
                swap_asap[k] <= 1'b1;
            end
    end

    initial begin
        swap_time = '0;
        swap_asap = 2'b11;
    end

    assign bank_ready = &kind_loaded;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        REGION_NONE,
        REGION_CARRIER,
        REGION_FIFO,
        REGION_PULSE_BANK,
        REGION_CFR,
        REGION_TABLE_BANK,
        REGION_PULSE_WINDOW,
        REGION_TABLE_WINDOW
    } region_t;

    region_t     region;
    logic [15:0] offset;

    assign offset = request_address[15:0];

    always_comb begin
        region = REGION_NONE;
        if (offset < 16'h0080 && offset[3:2] != 2'b11)
            region = REGION_CARRIER;
        else if (offset >= 16'h0100 && offset < 16'h0400)
            region = REGION_FIFO;
        else if (offset >= 16'h0400 && offset <= 16'h0410)
            region = REGION_CFR;
        else if (offset >= 16'h0480 && offset < 16'h04A0)
            region = REGION_PULSE_BANK;
        else if (offset >= 16'h0880 && offset < 16'h08A0)
            region = REGION_TABLE_BANK;
        else if (offset >= 16'h4000 && offset < 16'h6000)
            region = REGION_PULSE_WINDOW;
        else if (offset >= 16'h8000 && {5'd0, offset[15:11]} < 10'(16 + TAPS))
            region = REGION_TABLE_WINDOW;
    end

    // ------------------------------------------------------------------------
    // Transfer
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        IDLE,
        STAGE,
        FORWARD,
        FORWARD_WAIT,
        READ,
        READ_WAIT,
        TABLE_WAIT,
        RESPOND
    } block_state_t;

    block_state_t     state;
    region_t          held_region;
    logic             held_write;
    logic [15:0]      held_offset;
    logic [31:0]      held_data;
    logic [31:0]      read_data;
    logic             error;
    logic [9:0]       timer;
    logic [1:0][17:0] pulse_i_held;
    logic [1:0][17:0] table_i_held;
    logic [TABLE_READ_LATENCY:0] read_pipe;

    assign request_ready = state == IDLE;

    // Bank register read-back
    logic [31:0] bank_words [2][8];

    for (genvar k = 0; k < 2; k++) begin : words
        assign bank_words[k][0] = '0;
        assign bank_words[k][1] = {rollback_count[k], 7'd0,
                                   solve_freeze[k] || (observation_lost && k == TABLE),
                                   reloading[k], write_bank[k], writable[k],
                                   mark_pending[k], swap_pending[k],
                                   active[k] == good[k], good[k], active[k]};
        assign bank_words[k][2] = swap_count[k][31:0];
        assign bank_words[k][3] = {16'd0, swap_count[k][47:32]};
        assign bank_words[k][4] = {31'd0, solve_freeze[k]};
        assign bank_words[k][5] = '0;
        assign bank_words[k][6] = '0;
        assign bank_words[k][7] = '0;
    end

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl) begin
            state           <= IDLE;
            held_region     <= REGION_NONE;
            held_write      <= 1'b0;
            held_offset     <= '0;
            held_data       <= '0;
            read_data       <= '0;
            error           <= 1'b0;
            timer           <= '0;
            solve_freeze    <= '0;
            swap_request    <= '0;
            confirm_request <= '0;
            pulse_i_held    <= '0;
            table_i_held    <= '0;
            table_write     <= 1'b0;
            table_bank      <= 1'b0;
            table_tap       <= '0;
            table_entry     <= '0;
            table_i         <= '0;
            table_q         <= '0;
            table_read      <= 1'b0;
            pulse_write     <= 1'b0;
            pulse_bank      <= 1'b0;
            pulse_index     <= '0;
            pulse_i         <= '0;
            pulse_q         <= '0;
            read_pipe       <= '0;
        end else begin
            swap_request    <= '0;
            confirm_request <= '0;
            table_write     <= 1'b0;
            pulse_write     <= 1'b0;
            table_read      <= 1'b0;
            read_pipe       <= {read_pipe[TABLE_READ_LATENCY-1:0], 1'b0};

            case (state)
                IDLE: if (request_valid) begin
                    held_region <= region;
                    held_write  <= request_write;
                    held_offset <= offset;
                    held_data   <= request_data;
                    read_data   <= '0;
                    error       <= 1'b0;
                    timer       <= '0;
                    state       <= RESPOND;

                    case (region)
                        // Only the peak-cancellation threshold is writable there
                        REGION_CARRIER, REGION_CFR:
                            if (sample_in_reset || (region == REGION_CFR && request_write
                                                    && offset != 16'h0400))
                                error <= 1'b1;
                            else if (request_write)
                                state <= STAGE;
                            else
                                state <= READ;

                        REGION_FIFO:
                            state <= FORWARD;

                        REGION_PULSE_BANK, REGION_TABLE_BANK: begin
                            if (request_write) begin
                                if (offset[4:2] == 3'd4)
                                    solve_freeze[region == REGION_TABLE_BANK ? TABLE : PULSE]
                                        <= request_data[0];
                                else if (offset[4:2] != 3'd0)
                                    error <= 1'b1;
                            end else begin
                                read_data <= bank_words[region == REGION_TABLE_BANK ? TABLE : PULSE]
                                                      [offset[4:2]];
                                if (offset[4:2] == 3'd0 || offset[4:2] > 3'd4)
                                    error <= 1'b1;
                            end
                            if (request_write && offset[4:2] == 3'd0) begin
                                if (request_data[1:0] == 2'b01 && beyond_horizon)
                                    error <= 1'b1;
                                else if (request_data[1:0] == 2'b01)
                                    swap_request[region == REGION_TABLE_BANK ? TABLE : PULSE] <= 1'b1;
                                else if (request_data[1:0] == 2'b10)
                                    confirm_request[region == REGION_TABLE_BANK ? TABLE : PULSE] <= 1'b1;
                                else
                                    error <= 1'b1;
                            end
                        end

                        REGION_PULSE_WINDOW:
                            if (!request_write || !writable[PULSE])
                                error <= 1'b1;
                            else if (!offset[2])
                                pulse_i_held[request_master] <= request_data[17:0];
                            else begin
                                pulse_write <= 1'b1;
                                pulse_bank  <= write_bank[PULSE];
                                pulse_index <= offset[12:3];
                                pulse_i     <= pulse_i_held[request_master];
                                pulse_q     <= request_data[17:0];
                            end

                        REGION_TABLE_WINDOW:
                            if (request_write) begin
                                if (!writable[TABLE])
                                    error <= 1'b1;
                                else if (!offset[2])
                                    table_i_held[request_master] <= request_data[17:0];
                                else begin
                                    table_write <= 1'b1;
                                    table_bank  <= write_bank[TABLE];
                                    table_tap   <= offset[12:11];
                                    table_entry <= offset[10:3];
                                    table_i     <= table_i_held[request_master];
                                    table_q     <= request_data[17:0];
                                end
                            end else if (!kind_ready[TABLE]) begin
                                error <= 1'b1;
                            end else begin
                                table_read  <= 1'b1;
                                table_bank  <= write_bank[TABLE];
                                table_tap   <= offset[12:11];
                                table_entry <= offset[10:3];
                                read_pipe   <= {{TABLE_READ_LATENCY{1'b0}}, 1'b1};
                                state       <= TABLE_WAIT;
                            end

                        default:
                            error <= 1'b1;
                    endcase
                end

                STAGE: if (stage_refused) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else if (stage_ready) begin
                    state <= RESPOND;
                end else if (sample_in_reset || timer == TIMEOUT_CYCLES[9:0]) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else begin
                    timer <= timer + 1'b1;
                end

                FORWARD: if (fifo_request_ready) begin
                    state <= FORWARD_WAIT;
                end else if (timer == TIMEOUT_CYCLES[9:0]) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else begin
                    timer <= timer + 1'b1;
                end

                FORWARD_WAIT: if (fifo_response_valid) begin
                    read_data <= fifo_response_data;
                    error     <= fifo_response_error;
                    state     <= RESPOND;
                end else if (timer == TIMEOUT_CYCLES[9:0]) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else begin
                    timer <= timer + 1'b1;
                end

                READ: if (read_ready) begin
                    state <= READ_WAIT;
                end else if (sample_in_reset || timer == TIMEOUT_CYCLES[9:0]) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else begin
                    timer <= timer + 1'b1;
                end

                READ_WAIT: if (read_done) begin
                    read_data <= read_result;
                    state     <= RESPOND;
                end else if (sample_in_reset || timer == TIMEOUT_CYCLES[9:0]) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else begin
                    timer <= timer + 1'b1;
                end

                TABLE_WAIT: if (read_pipe[TABLE_READ_LATENCY]) begin
                    read_data <= held_offset[2] ? {{14{table_read_q[17]}}, table_read_q}
                                                : {{14{table_read_i[17]}}, table_read_i};
                    state     <= RESPOND;
                end

                RESPOND: begin
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // A swap or confirm is checked by the bank state in the response cycle,
    // and a refusal answers with an error
    logic refused;

    assign refused = |(swap_request & ~swap_accept)
                     || (confirm_request[TABLE] && !confirm_accept[TABLE])
                     || confirm_request[PULSE];

    assign response_valid = state == RESPOND;
    assign response_error = error || refused;
    assign response_data  = error || refused ? 32'd0 : read_data;

    assign stage_valid   = state == STAGE && !sample_in_reset;
    assign stage_kind    = held_region == REGION_CARRIER ? KIND_CARRIER : KIND_REGISTER;
    assign stage_address = {4'h0, PATH ? 4'h2 : 4'h1, held_offset};
    assign stage_data    = held_data;

    assign read_valid   = state == READ;
    assign read_address = stage_address;

    assign fifo_request_valid   = state == FORWARD;
    assign fifo_request_write   = held_write;
    assign fifo_request_address = {4'h0, PATH ? 4'h2 : 4'h1, held_offset};
    assign fifo_request_data    = held_data;

endmodule
