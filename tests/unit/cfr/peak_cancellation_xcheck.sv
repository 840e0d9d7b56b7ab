// ============================================================================
// peak_cancellation_xcheck.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module peak_cancellation_xcheck;

    localparam int LENGTH = 128;

    logic               clk_sample = 1'b0;
    logic               clk_ctl    = 1'b0;
    logic               reset_sample;
    logic               in_valid;
    logic signed [17:0] in_i, in_q;
    logic               out_valid;
    logic signed [17:0] out_i, out_q;
    logic [16:0]        threshold;
    logic               pulse_bank_select;
    logic [1:0]         pulse_bank_in_use;
    logic               peak_detected, peak_dropped;
    logic               pulse_write;
    logic               pulse_bank;
    logic [9:0]         pulse_index;
    logic signed [17:0] pulse_i, pulse_q;

    always #6.25 clk_sample = !clk_sample;
    always #10.0 clk_ctl    = !clk_ctl;

    peak_cancellation #(.PULSE_LENGTH(LENGTH), .GENERATORS(4)) unit (.*);

    // A tone with a peak every 64 samples
    task automatic drive(input int samples);
        for (int n = 0; n < samples; n++) begin
            in_valid <= 1'b1;
            in_i     <= n % 64 == 0 ? 18'sd100000 : 18'(n % 7 * 1000);
            in_q     <= 18'(-(n % 5) * 1000);
            @(posedge clk_sample);
            in_valid <= 1'b0;
            @(posedge clk_sample);
        end
    endtask

    int unknown_control = 0;
    int unknown_data    = 0;
    int outputs         = 0;
    int peaks           = 0;
    bit checking = 1'b0;

    // Control outputs must be known in every cycle once reset has been seen
    always @(posedge clk_sample) begin
        if (checking) begin
            if ((^{out_valid, peak_detected, peak_dropped, pulse_bank_in_use}) === 1'bx) begin
                if (unknown_control < 3)
                    $display("%t unknown control %b %b %b %b", $time, out_valid, peak_detected, peak_dropped, pulse_bank_in_use);
                unknown_control++;
            end
            if (out_valid && (^{out_i, out_q}) === 1'bx) begin
                if (unknown_data < 3)
                    $display("%t unknown data %h %h", $time, out_i, out_q);
                unknown_data++;
            end
            outputs += out_valid;
            peaks   += peak_detected;
        end
    end

    initial begin
        // Inputs unknown until reset, as after configuration
        reset_sample      = 1'b1;
        in_valid          = 1'bx;
        in_i              = 'x;
        in_q              = 'x;
        threshold         = 'x;
        pulse_bank_select = 1'bx;
        pulse_write       = 1'b0;
        pulse_bank        = 1'b0;
        pulse_index       = '0;
        pulse_i           = '0;
        pulse_q           = '0;

        // Reset with defined inputs, then checking from the first cycle
        @(posedge clk_sample);
        in_valid          <= 1'b0;
        threshold         <= 17'd0;
        pulse_bank_select <= 1'b0;
        repeat (4) @(posedge clk_sample);
        reset_sample <= 1'b0;
        checking     <= 1'b1;

        // Detection off and no pulse written, then bank 1 written under traffic
        // and selected with cancellation on. Idle generators keep reading
        // bank 0, which is never written.
        fork
            drive(2000);
            begin
                for (int tap = 0; tap < LENGTH; tap++) begin
                    @(posedge clk_ctl);
                    pulse_write <= 1'b1;
                    pulse_bank  <= 1'b1;
                    pulse_index <= 10'(tap);
                    pulse_i     <= tap == LENGTH / 2 ? 18'sd65536 : 18'sd0;
                    pulse_q     <= '0;
                end
                @(posedge clk_ctl);
                pulse_write <= 1'b0;
                repeat (1000) @(posedge clk_sample);
                threshold         <= 17'd40000;
                pulse_bank_select <= 1'b1;
            end
        join

        $display("outputs %0d peaks %0d unknown control %0d unknown data %0d",
                 outputs, peaks, unknown_control, unknown_data);
        if (unknown_control == 0 && unknown_data == 0 && outputs > 1800 && peaks > 20) begin
            $display("peak cancellation four-state: 1 passed, 0 failed");
            $finish;
        end
        $display("peak cancellation four-state: 0 passed, 1 failed");
        $fatal(1, "unknown values after reset");
    end

endmodule
