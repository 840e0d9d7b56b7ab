// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_in,
    output logic reset_out
);

    // Consumers may use the output as a synchronous or an asynchronous reset
    (* async_reg = "true" *) logic first_stage;
    /* verilator lint_off SYNCASYNCNET */
    (* async_reg = "true" *) logic second_stage;
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge clk or posedge reset_in) begin
        if (reset_in) begin
            first_stage  <= 1'b1;
            second_stage <= 1'b1;
        end else begin
            first_stage  <= 1'b0;
            second_stage <= first_stage;
        end
    end

    assign reset_out = second_stage;

endmodule
