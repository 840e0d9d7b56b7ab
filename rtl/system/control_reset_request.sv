// ============================================================================
// control_reset_request.sv
// Timed clk_ctl reset stretched in clk_eth
// ============================================================================

module control_reset_request #(
    parameter int PULSE_CYCLES = 160
) (
    input  logic clk_eth,
    input  logic reset_in,
    input  logic request,
    output logic hold_ctl
);

    // Own reset without the Ethernet hold, so that a hold of clk_eth in the
    // same write cannot cut the clk_ctl pulse short
    logic reset_local;

    reset_sync local_reset_sync (
        .clk       (clk_eth),
        .reset_in  (reset_in),
        .reset_out (reset_local)
    );

    logic request_synced;

    cdc_sync request_sync (
        .clk (clk_eth),
        .in  (request),
        .out (request_synced)
    );

    // One pulse per rising request. reset_ctl clears the request, so the
    // falling edge during the pulse starts nothing.
    localparam int COUNT_BITS = $clog2(PULSE_CYCLES + 1);

    logic                  request_previous;
    logic [COUNT_BITS-1:0] remaining;

    always_ff @(posedge clk_eth) begin
        if (reset_local) begin
            request_previous <= 1'b0;
            remaining        <= '0;
            hold_ctl         <= 1'b0;
        end else begin
            request_previous <= request_synced;
            if (request_synced && !request_previous)
                remaining <= COUNT_BITS'(PULSE_CYCLES);
            else if (remaining != '0)
                remaining <= remaining - 1'b1;
            hold_ctl <= remaining != '0;
        end
    end

endmodule
