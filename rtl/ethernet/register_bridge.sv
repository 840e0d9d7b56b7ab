// ============================================================================
// register_bridge.sv
// Register bus master for Ethernet requests
// ============================================================================

module register_bridge
    import ethernet_pkg::*;
#(
    parameter int TIMEOUT_LOG2 = 16
) (
    input  logic        clk_eth,
    input  logic        reset_eth,
    input  logic        operation_valid,
    input  logic        operation_write,
    input  logic [23:0] operation_address,
    input  logic [31:0] operation_data,
    output logic        result_valid,
    output logic [7:0]  result_status,
    output logic [31:0] result_data,

    input  logic        clk_ctl,
    input  logic        reset_ctl,
    output logic        request_valid,
    input  logic        request_ready,
    output logic        request_write,
    output logic [23:0] request_address,
    output logic [31:0] request_data,
    input  logic        response_valid,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    // ------------------------------------------------------------------------
    // Ethernet side
    // ------------------------------------------------------------------------

    // The tag lets a response that arrives after its timeout be discarded
    logic [3:0]              tag;
    logic                    waiting;
    logic [TIMEOUT_LOG2-1:0] timer;
    logic                    send_valid;
    logic                    send_ready;
    logic [60:0]             send_data;
    logic                    return_valid;
    logic [36:0]             return_data;
    logic                    arrive_valid;
    logic [60:0]             arrive_data;
    logic                    return_match;
    logic                    return_error;
    logic [31:0]             return_word;
    logic                    timed_out;

    always_ff @(posedge clk_eth) begin
        result_valid <= 1'b0;
        if (reset_eth) begin
            tag        <= '0;
            waiting    <= 1'b0;
            send_valid <= 1'b0;
        end else begin
            if (operation_valid && !waiting) begin
                tag        <= tag + 4'd1;
                send_data  <= {tag + 4'd1, operation_write, operation_address, operation_data};
                send_valid <= 1'b1;
                waiting    <= 1'b1;
                timer      <= '0;
            end else if (waiting) begin
                timer <= timer + 1'b1;
                if (send_ready)
                    send_valid <= 1'b0;
                if (return_match) begin
                    waiting       <= 1'b0;
                    result_valid  <= 1'b1;
                    result_status <= return_error ? STATUS_BUS_ERROR : STATUS_DONE;
                    result_data   <= return_word;
                end else if (timed_out) begin
                    waiting       <= 1'b0;
                    send_valid    <= 1'b0;
                    result_valid  <= 1'b1;
                    result_status <= STATUS_TIMEOUT;
                    result_data   <= '0;
                end
            end
        end
    end

    // Response match and timeout are registered a cycle before use
    always_ff @(posedge clk_eth) begin
        return_match <= waiting && return_valid && return_data[36:33] == tag && !return_match;
        return_error <= return_data[32];
        return_word  <= return_data[31:0];
        timed_out    <= waiting && &timer[TIMEOUT_LOG2-1:1] && !timed_out;
    end

    cdc_handshake #(.WIDTH(61)) to_control (
        .source_clk   (clk_eth),
        .source_reset (reset_eth),
        .source_valid (send_valid),
        .source_ready (send_ready),
        .source_data  (send_data),
        .dest_clk     (clk_ctl),
        .dest_reset   (reset_ctl),
        .dest_valid   (arrive_valid),
        .dest_data    (arrive_data)
    );

    // ------------------------------------------------------------------------
    // Control side
    // ------------------------------------------------------------------------

    logic        busy;
    logic        answer_valid;
    logic        answer_ready;
    logic [36:0] answer_data;
    logic [3:0]  arrive_tag;

    // An operation arriving while the previous one is still open is refused
    // by silence, and its sender times out
    always_ff @(posedge clk_ctl) begin
        if (reset_ctl) begin
            busy          <= 1'b0;
            request_valid <= 1'b0;
            answer_valid  <= 1'b0;
        end else begin
            if (arrive_valid && !busy) begin
                busy            <= 1'b1;
                arrive_tag      <= arrive_data[60:57];
                request_write   <= arrive_data[56];
                request_address <= arrive_data[55:32];
                request_data    <= arrive_data[31:0];
                request_valid   <= 1'b1;
            end
            if (request_valid && request_ready)
                request_valid <= 1'b0;
            if (busy && response_valid) begin
                answer_valid <= 1'b1;
                answer_data  <= {arrive_tag, response_error, response_data};
            end
            if (answer_valid && answer_ready) begin
                answer_valid <= 1'b0;
                busy         <= 1'b0;
            end
        end
    end

    cdc_handshake #(.WIDTH(37)) to_ethernet (
        .source_clk   (clk_ctl),
        .source_reset (reset_ctl),
        .source_valid (answer_valid),
        .source_ready (answer_ready),
        .source_data  (answer_data),
        .dest_clk     (clk_eth),
        .dest_reset   (reset_eth),
        .dest_valid   (return_valid),
        .dest_data    (return_data)
    );

endmodule
