// ============================================================================
// dac_interface.sv
// Interleaved I/Q words to one DAC over LVDS
// ============================================================================

module dac_interface (
    input  logic        clk_sample,
    input  logic        clk_dac,
    input  logic        reset_sample,

    input  logic        input_valid,
    input  logic [15:0] input_i,
    input  logic [15:0] input_q,

    output logic [7:0]  dac_data,
    output logic        dac_clock,
    output logic        dac_frame
);

    logic [15:0] word;
    logic [15:0] q_hold;
    logic        frame;

    // I word in the cycle after the strobe, Q word in the cycle after that
    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            word   <= '0;
            q_hold <= '0;
            frame  <= 1'b0;
        end else if (input_valid) begin
            word   <= input_i;
            q_hold <= input_q;
            frame  <= 1'b1;
        end else begin
            word   <= q_hold;
            frame  <= 1'b0;
        end
    end

    // Pair k sends bit k+8 while the clock is high, then bit k
    ddr_out #(.WIDTH(8)) data_pads (
        .clk  (clk_sample),
        .rise (word[15:8]),
        .fall (word[7:0]),
        .pad  (dac_data)
    );

    // Frame goes through the same output register type as the data
    ddr_out frame_pad (
        .clk  (clk_sample),
        .rise (frame),
        .fall (frame),
        .pad  (dac_frame)
    );

    // Runs through reset so the DAC keeps its clock
    ddr_out clock_pad (
        .clk  (clk_dac),
        .rise (1'b1),
        .fall (1'b0),
        .pad  (dac_clock)
    );

endmodule
