// ============================================================================
// cdc_sync.sv
// Two-flop synchronizer, bits independent
// ============================================================================

module cdc_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] in,
    output logic [WIDTH-1:0] out
);

    (* async_reg = "true" *) logic [WIDTH-1:0] first_stage;
    (* async_reg = "true" *) logic [WIDTH-1:0] second_stage;

    always_ff @(posedge clk) begin
        first_stage  <= in;
        second_stage <= first_stage;
    end

    assign out = second_stage;

endmodule
