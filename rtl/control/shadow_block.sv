// ============================================================================
// shadow_block.sv
// Register block held entirely in clk_sample
// ============================================================================

module shadow_block #(
    parameter logic        HAS_CAPTURE_START = 1'b0,
    parameter logic [15:0] CAPTURE_OFFSET    = 16'h0000,
    parameter int          TIMEOUT_CYCLES    = 512
) (
    input  logic        clk_ctl,
    input  logic        reset_ctl,
    input  logic        sample_in_reset,

    // Register bus slave
    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic [23:0] request_address,
    input  logic [31:0] request_data,
    output logic        response_valid,
    output logic [31:0] response_data,
    output logic        response_error,

    // Staged writes and reads into clk_sample
    output logic        stage_valid,
    input  logic        stage_ready,
    input  logic        stage_refused,
    output logic [2:0]  stage_kind,
    output logic [23:0] stage_address,
    output logic [31:0] stage_data,

    output logic        read_valid,
    input  logic        read_ready,
    output logic [23:0] read_address,
    input  logic        read_done,
    input  logic [31:0] read_result
);

    localparam logic [2:0] KIND_CAPTURE  = 3'd4;
    localparam logic [2:0] KIND_REGISTER = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        STAGE,
        READ,
        READ_WAIT,
        RESPOND
    } block_state_t;

    block_state_t state;
    logic [23:0]  address;
    logic [31:0]  data;
    logic [31:0]  result;
    logic         error;
    logic [9:0]   timer;
    logic         timed_out;

    assign request_ready = state == IDLE;
    assign timed_out     = sample_in_reset || timer == TIMEOUT_CYCLES[9:0];

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl) begin
            state   <= IDLE;
            address <= '0;
            data    <= '0;
            result  <= '0;
            error   <= 1'b0;
            timer   <= '0;
        end else begin
            case (state)
                IDLE: if (request_valid) begin
                    address <= request_address;
                    data    <= request_data;
                    result  <= '0;
                    error   <= sample_in_reset;
                    timer   <= '0;
                    if (sample_in_reset)
                        state <= RESPOND;
                    else if (request_write)
                        state <= STAGE;
                    else
                        state <= READ;
                end

                STAGE: if (stage_refused) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else if (stage_ready) begin
                    state <= RESPOND;
                end else if (timed_out) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else begin
                    timer <= timer + 1'b1;
                end

                READ: if (read_ready) begin
                    state <= READ_WAIT;
                end else if (timed_out) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else begin
                    timer <= timer + 1'b1;
                end

                READ_WAIT: if (read_done) begin
                    result <= read_result;
                    state  <= RESPOND;
                end else if (timed_out) begin
                    error <= 1'b1;
                    state <= RESPOND;
                end else begin
                    timer <= timer + 1'b1;
                end

                RESPOND: state <= IDLE;

                default: state <= IDLE;
            endcase
        end
    end

    assign response_valid = state == RESPOND;
    assign response_error = error;
    assign response_data  = error ? 32'd0 : result;

    assign stage_valid   = state == STAGE && !sample_in_reset;
    assign stage_kind    = HAS_CAPTURE_START && address[15:0] == CAPTURE_OFFSET
                           ? KIND_CAPTURE : KIND_REGISTER;
    assign stage_address = address;
    assign stage_data    = data;

    assign read_valid   = state == READ;
    assign read_address = address;

endmodule
