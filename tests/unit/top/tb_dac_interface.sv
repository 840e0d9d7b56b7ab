// ============================================================================
// tb_dac_interface.sv
// Testbench of the DAC word interleaver and pads
// ============================================================================

`timescale 1ns/1ps

module tb_dac_interface;

    logic clk_sample = 0;
    logic clk_dac = 0;
    logic reset_sample = 1;

    always #6.25 clk_sample = !clk_sample;
    initial begin
        #3.125;
        forever #6.25 clk_dac = !clk_dac;
    end

    logic        input_valid = 0;
    logic [15:0] input_i = 0, input_q = 0;
    logic [7:0]  dac_data;
    logic        dac_clock, dac_frame;

    dac_interface dut (
        .clk_sample, .clk_dac, .reset_sample,
        .input_valid, .input_i, .input_q,
        .dac_data, .dac_clock, .dac_frame
    );

    // ------------------------------------------------------------------------
    // Source: I = 3n, Q = ~(5n) on every second cycle
    // ------------------------------------------------------------------------

    int sent = 0;

    always @(posedge clk_sample) begin
        if (reset_sample) begin
            input_valid <= 0;
            sent        <= 0;
        end else begin
            input_valid <= !input_valid;
            if (!input_valid) begin
                input_i <= 16'(3 * sent);
                input_q <= ~16'(5 * sent);
                sent    <= sent + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // DAC model with its own free-running word counter
    // ------------------------------------------------------------------------

    logic [7:0]  high_byte;
    logic        frame_seen;
    int          word_counter = 0;
    int          sample_index = 0;
    int          errors = 0;
    int          checked = 0;
    bit          previous_frame;
    bit          started = 0;

    always @(posedge dac_clock) begin
        high_byte  <= dac_data;
        frame_seen <= dac_frame;
    end

    logic [15:0] word;

    always @(negedge dac_clock) begin
        word = {high_byte, dac_data};
        word_counter <= word_counter + 1;
        if (!started && frame_seen && !reset_sample) begin
            started      = 1;
            sample_index = 0;
        end
        if (started) begin
            if (frame_seen && word !== 16'(3 * sample_index)) begin
                errors++;
                $display("%t I word %h, expected %h", $time, word, 16'(3 * sample_index));
            end
            if (!frame_seen) begin
                if (word !== ~16'(5 * sample_index)) begin
                    errors++;
                    $display("%t Q word %h, expected %h", $time, word, ~16'(5 * sample_index));
                end
                sample_index++;
            end
            if (frame_seen == previous_frame) begin
                errors++;
                $display("%t frame did not alternate", $time);
            end
            checked++;
        end
        previous_frame = frame_seen;
    end

    initial begin
        #100 reset_sample = 0;
        #20000;
        $display("DAC words checked: %0d, free-running counter %0d", checked, word_counter);

        // Reset in mid-stream, then the same sequence from the start
        @(posedge clk_sample) reset_sample <= 1;
        started = 0;
        checked = 0;
        #63 @(posedge clk_sample) reset_sample <= 0;
        #20000;
        $display("DAC words checked after reset: %0d", checked);
        if (checked < 1000) errors++;
        if (errors != 0) $fatal(1, "tb_dac_interface FAILED with %0d errors", errors);
        $display("tb_dac_interface PASSED");
        $finish;
    end

endmodule
