// ============================================================================
// frame_parser.sv
// Frame dispatch, register requests and response assembly
// ============================================================================

module frame_parser
    import ethernet_pkg::*;
(
    input  logic                    clk_eth,
    input  logic                    reset_eth,
    input  logic [47:0]             own_mac,

    // Committed receive frames
    input  logic                    frame_available,
    input  logic [10:0]             frame_length,
    input  logic [11:0]             frame_base,
    output logic [11:0]             read_address,
    input  logic [7:0]              read_data,
    output logic                    frame_done,

    // Symbol blocks to the carrier FIFOs
    output logic                    block_valid,
    input  logic                    block_ready,
    output logic                    block_path,
    output logic [2:0]              block_carrier,
    output logic [15:0]             block_epoch,
    output logic [31:0]             block_stamp,
    output logic [7:0]              block_count,
    output logic                    dibit_valid,
    input  logic                    dibit_ready,
    output logic [1:0]              dibit_value,

    // Register operations
    output logic                    operation_valid,
    output logic                    operation_write,
    output logic [23:0]             operation_address,
    output logic [31:0]             operation_data,
    input  logic                    result_valid,
    input  logic [7:0]              result_status,
    input  logic [31:0]             result_data,

    // Transmit buffer
    input  logic                    tx_busy,
    output logic                    tx_write,
    output logic [10:0]             tx_address,
    output logic [7:0]              tx_data,
    output logic                    tx_start,
    output logic [10:0]             tx_length,

    input  logic [COUNTERS*32-1:0]  status_counters,
    output logic                    count_ignored,
    output logic                    count_malformed,
    output logic                    count_symbols,
    output logic                    count_requests,
    output logic                    count_status
);

    typedef enum logic [4:0] {
        IDLE, FETCH, DECODE, CHECK, DISPATCH, BLOCK, DIBIT_FETCH, DIBIT_LOAD, DIBIT_SEND,
        OPERATION_FETCH, OPERATION_DECODE, OPERATION_WAIT, OPERATION_NEXT,
        STATUS_NEXT, HEADER, EMIT, FINISH
    } state_t;

    state_t       state;
    state_t       return_state;

    // ------------------------------------------------------------------------
    // Byte fetch
    // ------------------------------------------------------------------------

    logic [4:0]   issue_left;
    logic [4:0]   capture_left;
    logic         pending;
    logic [223:0] shift;

    function automatic logic [7:0] head_byte(input logic [223:0] head, input int index);
        return head[(27 - index) * 8 +: 8];
    endfunction

    // ------------------------------------------------------------------------
    // Fields of the first 28 bytes
    // ------------------------------------------------------------------------

    logic [223:0] head;
    logic [47:0]  destination;
    logic [47:0]  source;
    logic [15:0]  ethertype;
    logic [7:0]   frame_type;
    logic [7:0]   version;
    logic [15:0]  sequence_number;
    logic [7:0]   body_path;
    logic [7:0]   body_carrier;
    logic [7:0]   body_count;
    logic [7:0]   operation_count;
    logic         addressed;
    logic         symbols_fit;
    logic         operations_fit;
    logic         version_good;
    logic         is_symbols;
    logic         is_request;
    logic         is_status;

    assign destination     = head[223:176];
    assign source          = head[175:128];
    assign ethertype       = head[127:112];
    assign frame_type      = head_byte(head, 14);
    assign version         = head_byte(head, 15);
    assign sequence_number = {head_byte(head, 16), head_byte(head, 17)};
    assign body_path       = head_byte(head, 18);
    assign body_carrier    = head_byte(head, 19);
    assign body_count      = head_byte(head, 26);
    assign operation_count = head_byte(head, 18);

    // Field checks are registered ahead of the dispatch
    always_ff @(posedge clk_eth) begin
        addressed      <= ethertype == ETHERTYPE && (destination == own_mac || destination == '1);
        version_good   <= version == VERSION;
        is_symbols     <= frame_type == TYPE_SYMBOLS;
        is_request     <= frame_type == TYPE_REQUEST;
        is_status      <= frame_type == TYPE_STATUS;
        symbols_fit    <= body_path < 8'd2 && body_carrier < 8'd8 && body_count != 8'd0 &&
                          11'd28 + ((11'(body_count) + 11'd3) >> 2) <= frame_length;
        operations_fit <= operation_count != 8'd0 && operation_count <= 8'(OPERATIONS_MAX) &&
                          11'd20 + {operation_count, 3'b000} <= frame_length;
    end

    assign block_path      = body_path[0];
    assign block_carrier   = body_carrier[2:0];
    assign block_epoch     = {head_byte(head, 20), head_byte(head, 21)};
    assign block_stamp     = {head_byte(head, 22), head_byte(head, 23), head_byte(head, 24), head_byte(head, 25)};
    assign block_count     = body_count;

    // ------------------------------------------------------------------------
    // Transmit buffer writes
    // ------------------------------------------------------------------------

    logic [159:0] out_shift;
    logic [4:0]   emit_left;
    logic [7:0]   operation_index;
    logic [3:0]   counter_index;
    logic [7:0]   remaining;
    logic [1:0]   dibit_index;
    logic [7:0]   packed_dibits;
    logic [7:0]   response_type;
    logic         respond;

    assign tx_write    = state == EMIT;
    assign tx_data     = out_shift[159:152];
    assign dibit_value = packed_dibits[7:6];
    assign block_valid = state == BLOCK;
    assign dibit_valid = state == DIBIT_SEND;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_eth) begin
        frame_done      <= 1'b0;
        tx_start        <= 1'b0;
        operation_valid <= 1'b0;
        count_ignored   <= 1'b0;
        count_malformed <= 1'b0;
        count_symbols   <= 1'b0;
        count_requests  <= 1'b0;
        count_status    <= 1'b0;

        if (reset_eth) begin
            state   <= IDLE;
            pending <= 1'b0;
            respond <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (frame_available && !frame_done) begin
                        read_address <= frame_base;
                        issue_left   <= 5'd28;
                        capture_left <= 5'd28;
                        return_state <= DECODE;
                        state        <= FETCH;
                    end
                end

                FETCH: begin
                    pending <= issue_left != 0;
                    if (issue_left != 0) begin
                        read_address <= read_address + 12'd1;
                        issue_left <= issue_left - 5'd1;
                    end
                    if (pending) begin
                        shift        <= {shift[215:0], read_data};
                        capture_left <= capture_left - 5'd1;
                        if (capture_left == 5'd1)
                            state <= return_state;
                    end
                end

                DECODE: begin
                    head  <= shift;
                    state <= CHECK;
                end

                CHECK: state <= DISPATCH;

                // Requests wait here until the transmit buffer is free
                DISPATCH: begin
                    if (!addressed) begin
                        count_ignored <= 1'b1;
                        state         <= FINISH;
                    end else if (!version_good) begin
                        count_malformed <= 1'b1;
                        state           <= FINISH;
                    end else if (is_symbols) begin
                        count_symbols   <= symbols_fit;
                        count_malformed <= !symbols_fit;
                        remaining       <= body_count;
                        read_address    <= frame_base + 12'd28;
                        state           <= symbols_fit ? BLOCK : FINISH;
                    end else if (is_request) begin
                        if (!operations_fit) begin
                            count_malformed <= 1'b1;
                            state           <= FINISH;
                        end else if (!tx_busy) begin
                            count_requests  <= 1'b1;
                            response_type   <= TYPE_RESPONSE;
                            operation_index <= '0;
                            read_address    <= frame_base + 12'd20;
                            tx_address      <= 11'd20;
                            state           <= OPERATION_FETCH;
                        end
                    end else if (is_status) begin
                        if (!tx_busy) begin
                            count_status  <= 1'b1;
                            response_type <= TYPE_STATUS;
                            counter_index <= '0;
                            tx_address    <= 11'd20;
                            state         <= STATUS_NEXT;
                        end
                    end else begin
                        count_malformed <= 1'b1;
                        state           <= FINISH;
                    end
                end

                // Symbol block
                BLOCK: begin
                    if (block_ready)
                        state <= DIBIT_FETCH;
                end

                DIBIT_FETCH: begin
                    issue_left   <= 5'd1;
                    capture_left <= 5'd1;
                    return_state <= DIBIT_LOAD;
                    state        <= FETCH;
                end

                DIBIT_LOAD: begin
                    packed_dibits <= shift[7:0];
                    dibit_index   <= '0;
                    state         <= DIBIT_SEND;
                end

                DIBIT_SEND: begin
                    if (dibit_ready) begin
                        packed_dibits <= {packed_dibits[5:0], 2'b00};
                        dibit_index   <= dibit_index + 2'd1;
                        remaining     <= remaining - 8'd1;
                        if (remaining == 8'd1)
                            state <= FINISH;
                        else if (dibit_index == 2'd3)
                            state <= DIBIT_FETCH;
                    end
                end

                // Register request
                OPERATION_FETCH: begin
                    issue_left   <= 5'd8;
                    capture_left <= 5'd8;
                    return_state <= OPERATION_DECODE;
                    state        <= FETCH;
                end

                OPERATION_DECODE: begin
                    operation_write   <= shift[63:56] == COMMAND_WRITE;
                    operation_address <= shift[55:32];
                    operation_data    <= shift[31:0];
                    if ((shift[63:56] == COMMAND_READ || shift[63:56] == COMMAND_WRITE) &&
                        shift[33:32] == 2'b00) begin
                        operation_valid <= 1'b1;
                        state           <= OPERATION_WAIT;
                    end else begin
                        out_shift <= {STATUS_BAD, shift[55:32], 32'd0, 96'd0};
                        emit_left <= 5'd8;
                        return_state <= OPERATION_NEXT;
                        state     <= EMIT;
                    end
                end

                OPERATION_WAIT: begin
                    if (result_valid) begin
                        out_shift    <= {result_status, operation_address, result_data, 96'd0};
                        emit_left    <= 5'd8;
                        return_state <= OPERATION_NEXT;
                        state        <= EMIT;
                    end
                end

                OPERATION_NEXT: begin
                    operation_index <= operation_index + 8'd1;
                    state <= operation_index + 8'd1 == operation_count ? HEADER : OPERATION_FETCH;
                end

                // Status report
                STATUS_NEXT: begin
                    if (counter_index == 4'(COUNTERS)) begin
                        state <= HEADER;
                    end else begin
                        out_shift     <= {status_counters[counter_index * 32 +: 32], 128'd0};
                        emit_left     <= 5'd4;
                        counter_index <= counter_index + 4'd1;
                        return_state  <= STATUS_NEXT;
                        state         <= EMIT;
                    end
                end

                // Response header, then the frame is handed to the transmitter
                HEADER: begin
                    respond      <= 1'b1;
                    tx_length    <= tx_address;
                    tx_address   <= '0;
                    out_shift    <= {source, own_mac, ETHERTYPE, response_type, VERSION, sequence_number,
                                     response_type == TYPE_STATUS ? 8'(COUNTERS) : operation_count, 8'd0};
                    emit_left    <= 5'd20;
                    return_state <= FINISH;
                    state        <= EMIT;
                end

                EMIT: begin
                    out_shift  <= {out_shift[151:0], 8'd0};
                    tx_address <= tx_address + 11'd1;
                    emit_left  <= emit_left - 5'd1;
                    if (emit_left == 5'd1)
                        state <= return_state;
                end

                FINISH: begin
                    tx_start   <= respond;
                    respond    <= 1'b0;
                    frame_done <= 1'b1;
                    state      <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
