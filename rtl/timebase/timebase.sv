// ============================================================================
// timebase.sv
// Sample, shaping, symbol and slot strobes
// ============================================================================
`default_nettype none

module timebase (
    input  wire logic        clk,
    input  wire logic        reset,
    output logic             sample_strobe,
    output logic [47:0]      sample_count,
    output logic             shape_strobe,
    output logic [6:0]       shape_phase,
    output logic             symbol_tick,
    output logic [31:0]      symbol_count,
    output logic             slot_boundary
);

    logic [8:0] cycle;
    logic [7:0] slot_position;

    wire period_end = cycle == 9'd399;
    wire phase_wraps = shape_phase >= 7'd91;

    always_ff @(posedge clk) begin
        if (reset) begin
            sample_strobe <= 1'b1;
            sample_count  <= '0;
            cycle         <= '0;
            shape_strobe  <= 1'b1;
            shape_phase   <= '0;
            symbol_tick   <= 1'b1;
            symbol_count  <= '0;
            slot_position <= '0;
            slot_boundary <= 1'b1;
        end else begin
            sample_strobe <= ~sample_strobe;
            if (sample_strobe)
                sample_count <= sample_count + 48'd1;

            // Shaping period of 400 cycles
            cycle         <= period_end ? 9'd0 : cycle + 9'd1;
            shape_strobe  <= period_end;
            symbol_tick   <= period_end && phase_wraps;
            slot_boundary <= period_end && phase_wraps && slot_position == 8'd0;
            if (period_end)
                shape_phase <= phase_wraps ? shape_phase - 7'd91 : shape_phase + 7'd9;

            // Symbol and slot counts
            if (symbol_tick) begin
                symbol_count  <= symbol_count + 32'd1;
                slot_position <= slot_position == 8'd254 ? 8'd0 : slot_position + 8'd1;
            end
        end
    end

endmodule

`default_nettype wire
