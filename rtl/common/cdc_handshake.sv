// ============================================================================
// cdc_handshake.sv
// Four-phase request and acknowledge value transfer
// ============================================================================

module cdc_handshake #(
    parameter int WIDTH = 32
) (
    input  logic             source_clk,
    input  logic             source_reset,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,

    input  logic             dest_clk,
    input  logic             dest_reset,
    output logic             dest_valid,
    output logic [WIDTH-1:0] dest_data
);

    logic             request;
    logic             acknowledge;
    logic             request_synced;
    logic             acknowledge_synced;
    logic [WIDTH-1:0] hold;

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------

    cdc_sync acknowledge_sync (
        .clk (source_clk),
        .in  (acknowledge),
        .out (acknowledge_synced)
    );

    // A new value starts only after the previous acknowledge has fallen
    always_ff @(posedge source_clk) begin
        if (source_reset) begin
            request <= 1'b0;
        end else if (!request && !acknowledge_synced && source_valid) begin
            request <= 1'b1;
            hold    <= source_data;
        end else if (request && acknowledge_synced) begin
            request <= 1'b0;
        end
    end

    assign source_ready = request && acknowledge_synced;

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------

    cdc_sync request_sync (
        .clk (dest_clk),
        .in  (request),
        .out (request_synced)
    );

    always_ff @(posedge dest_clk) begin
        if (dest_reset) begin
            acknowledge <= 1'b0;
            dest_valid  <= 1'b0;
        end else begin
            acknowledge <= request_synced;
            dest_valid  <= request_synced && !acknowledge;
        end
    end

    always_ff @(posedge dest_clk) begin
        if (request_synced && !acknowledge)
            dest_data <= hold;
    end

endmodule
