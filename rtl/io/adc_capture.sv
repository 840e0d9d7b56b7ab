// ============================================================================
// adc_capture.sv
// ADC DDR capture and frame word alignment
// ============================================================================

module adc_capture #(
    parameter int LOCK_CYCLES = 16
) (
    input  logic        clk_adc,
    input  logic        reset_adc,

    input  logic [6:0]  adc_data,
    input  logic        adc_frame,

    output logic        word_valid,
    output logic [13:0] word,
    output logic        aligned,
    output logic        frame_error
);

    logic [6:0] data_rise;
    logic [6:0] data_fall;
    logic       frame_rise;
    logic       frame_fall;

    ddr_in #(.WIDTH(8), .CENTERED(1'b1)) pads (
        .clk  (clk_adc),
        .pad  ({adc_frame, adc_data}),
        .rise ({frame_rise, data_rise}),
        .fall ({frame_fall, data_fall})
    );

    // ------------------------------------------------------------------------
    // Frame phase
    // ------------------------------------------------------------------------

    // Phase 0: the word starts at a rising edge (frame sampled 1 then 0).
    // Phase 1: it starts half a cycle later (0 then 1), so its first half
    // arrived on the falling edge of the cycle before.
    logic       pattern_valid;
    logic       pattern_phase;
    logic       locked_phase;
    logic [$clog2(LOCK_CYCLES+1)-1:0] stable_count;
    logic [6:0] fall_previous;

    assign pattern_valid = frame_rise != frame_fall;
    assign pattern_phase = frame_fall;

    always_ff @(posedge clk_adc) begin
        fall_previous <= data_fall;

        if (reset_adc) begin
            aligned      <= 1'b0;
            locked_phase <= 1'b0;
            stable_count <= '0;
            frame_error  <= 1'b0;
        end else if (aligned) begin
            frame_error <= 1'b0;
            if (!pattern_valid || pattern_phase != locked_phase) begin
                aligned      <= 1'b0;
                stable_count <= '0;
                frame_error  <= 1'b1;
            end
        end else begin
            frame_error <= 1'b0;
            if (!pattern_valid || pattern_phase != locked_phase) begin
                locked_phase <= pattern_phase;
                stable_count <= '0;
            end else if (stable_count == ($bits(stable_count))'(LOCK_CYCLES - 1)) begin
                aligned <= 1'b1;
            end else begin
                stable_count <= stable_count + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    // Pair k carries bit k+7 in the first half of the word, then bit k.
    // The MSB is inverted to turn offset binary into two's complement.
    logic [13:0] assembled;

    assign assembled = locked_phase ? {fall_previous, data_rise} : {data_rise, data_fall};

    always_ff @(posedge clk_adc) begin
        if (reset_adc) begin
            word_valid <= 1'b0;
            word       <= '0;
        end else begin
            word_valid <= aligned && pattern_valid && pattern_phase == locked_phase;
            word       <= assembled ^ 14'h2000;
        end
    end

endmodule
