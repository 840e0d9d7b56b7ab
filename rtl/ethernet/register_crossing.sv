// ============================================================================
// register_crossing.sv
// Register bus slave forwarded into another clock domain
// ============================================================================

module register_crossing #(
    parameter int ADDRESS_BITS = 8,
    parameter int TIMEOUT_LOG2 = 10
) (
    input  logic                    clk_ctl,
    input  logic                    reset_ctl,
    input  logic                    request_valid,
    output logic                    request_ready,
    input  logic                    request_write,
    input  logic [ADDRESS_BITS-1:0] request_address,
    input  logic [31:0]             request_data,
    output logic                    response_valid,
    output logic [31:0]             response_data,
    output logic                    response_error,

    input  logic                    clk_local,
    input  logic                    reset_local,
    output logic                    local_valid,
    output logic                    local_write,
    output logic [ADDRESS_BITS-1:0] local_address,
    output logic [31:0]             local_data,
    input  logic [31:0]             local_read_data,
    input  logic                    local_error
);

    localparam int SEND_WIDTH   = 4 + 1 + ADDRESS_BITS + 32;
    localparam int RETURN_WIDTH = 4 + 1 + 32;

    // ------------------------------------------------------------------------
    // Control side
    // ------------------------------------------------------------------------

    logic                    local_in_reset;
    logic                    busy;
    logic [3:0]              tag;
    logic [TIMEOUT_LOG2-1:0] timer;
    logic                    send_valid;
    logic                    send_ready;
    logic [SEND_WIDTH-1:0]   send_data;
    logic                    return_valid;
    logic [RETURN_WIDTH-1:0] return_data;
    logic                    arrive_valid;
    logic [SEND_WIDTH-1:0]   arrive_data;

    cdc_sync reset_view (
        .clk (clk_ctl),
        .in  (reset_local),
        .out (local_in_reset)
    );

    assign request_ready = !reset_ctl && !busy;

    // A request into a domain held in reset is answered at once with an error
    always_ff @(posedge clk_ctl) begin
        response_valid <= 1'b0;
        if (reset_ctl) begin
            busy       <= 1'b0;
            tag        <= '0;
            send_valid <= 1'b0;
        end else if (!busy) begin
            if (request_valid && local_in_reset) begin
                response_valid <= 1'b1;
                response_data  <= '0;
                response_error <= 1'b1;
            end else if (request_valid) begin
                busy       <= 1'b1;
                tag        <= tag + 4'd1;
                timer      <= '0;
                send_valid <= 1'b1;
                send_data  <= {tag + 4'd1, request_write, request_address, request_data};
            end
        end else begin
            timer <= timer + 1'b1;
            if (send_ready)
                send_valid <= 1'b0;
            if (return_valid && return_data[RETURN_WIDTH-1 -: 4] == tag) begin
                busy           <= 1'b0;
                response_valid <= 1'b1;
                response_error <= return_data[32];
                response_data  <= return_data[31:0];
            end else if (&timer) begin
                busy           <= 1'b0;
                send_valid     <= 1'b0;
                response_valid <= 1'b1;
                response_error <= 1'b1;
                response_data  <= '0;
            end
        end
    end

    cdc_handshake #(.WIDTH(SEND_WIDTH)) to_local (
        .source_clk   (clk_ctl),
        .source_reset (reset_ctl),
        .source_valid (send_valid),
        .source_ready (send_ready),
        .source_data  (send_data),
        .dest_clk     (clk_local),
        .dest_reset   (reset_local),
        .dest_valid   (arrive_valid),
        .dest_data    (arrive_data)
    );

    // ------------------------------------------------------------------------
    // Local side
    // ------------------------------------------------------------------------

    logic                    answer_valid;
    logic                    answer_ready;
    logic [RETURN_WIDTH-1:0] answer_data;

    assign local_valid   = arrive_valid;
    assign local_write   = arrive_data[32 + ADDRESS_BITS];
    assign local_address = arrive_data[32 +: ADDRESS_BITS];
    assign local_data    = arrive_data[31:0];

    // The local block builds its read data in two registered steps, so the
    // answer is taken three cycles after the strobe while the address holds
    logic [2:0] arrive_delay;

    always_ff @(posedge clk_local) begin
        if (reset_local) begin
            answer_valid <= 1'b0;
            arrive_delay <= '0;
        end else begin
            arrive_delay <= {arrive_delay[1:0], arrive_valid};
            if (arrive_delay[2]) begin
                answer_valid <= 1'b1;
                answer_data  <= {arrive_data[SEND_WIDTH-1 -: 4], local_error,
                                 local_write || local_error ? 32'd0 : local_read_data};
            end else if (answer_ready) begin
                answer_valid <= 1'b0;
            end
        end
    end

    cdc_handshake #(.WIDTH(RETURN_WIDTH)) to_control (
        .source_clk   (clk_local),
        .source_reset (reset_local),
        .source_valid (answer_valid),
        .source_ready (answer_ready),
        .source_data  (answer_data),
        .dest_clk     (clk_ctl),
        .dest_reset   (reset_ctl),
        .dest_valid   (return_valid),
        .dest_data    (return_data)
    );

endmodule
