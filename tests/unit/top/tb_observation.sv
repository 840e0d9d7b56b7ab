// ============================================================================
// tb_observation.sv
// Testbench of ADC capture and the observation crossing
// ============================================================================

`timescale 1ns/1ps

module tb_observation;

    parameter bit  FRAME_PHASE = 0;
    parameter real ADC_DELAY   = 3.7;
    parameter int  SLIP_THRESHOLD = 32;
    parameter bit  SWEEP = 0;
    parameter bit  FAST_ADC = 0;

    logic clk_sample = 0;
    logic reset_sample = 1;
    logic reset_adc = 1;
    logic adc_clock = 0;

    always #6.25 clk_sample = !clk_sample;

    // ------------------------------------------------------------------------
    // ADC model, counter words, centre-aligned DDR
    // ------------------------------------------------------------------------

    bit        drop_edge = 0;
    int        drift = 0;
    int        drift_cycle = 0;
    int        drift_period = 80;
    int        drift_total = 0;
    logic [6:0] adc_data = 0;
    logic       adc_frame = 0;
    logic [13:0] adc_word = 0;

    initial begin
        #(ADC_DELAY);
        forever begin
            if (drop_edge) begin
                drop_edge = 0;
                #12.5;
            end
            adc_clock = 1;
            #6.25 adc_clock = 0;

            // Drift moves the ADC clock by 1 ps in every 80 cycles (1 ps/us)
            // or every 8 cycles (10 ppm)
            if (drift != 0 && ++drift_cycle >= drift_period) begin
                drift_cycle = 0;
                drift_total += drift;
                #(6.25 + 0.001 * drift);
            end else begin
                #6.25;
            end
        end
    end

    // Data changes a quarter period after each clock edge
    always @(adc_clock) begin
        #3.125;
        if (adc_clock ^ FRAME_PHASE) begin
            adc_data  <= adc_word[6:0];
            adc_frame <= 0;
            adc_word  <= adc_word + 14'd1;
        end else begin
            adc_data  <= adc_word[13:7];
            adc_frame <= 1;
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        word_valid, aligned, frame_error;
    logic [13:0] word;
    logic        observation_strobe, observation_valid, observation_restart, observation_slip, observation_fault;
    logic [13:0] observation_sample;
    logic [3:0]  observation_count;
    logic [15:0] slip_total;

    adc_capture capture (
        .clk_adc(adc_clock), .reset_adc, .adc_data, .adc_frame,
        .word_valid, .word, .aligned, .frame_error
    );

    observation_crossing #(.SLIP_THRESHOLD(SLIP_THRESHOLD)) crossing (
        .clk_adc(adc_clock), .reset_adc, .write_valid(word_valid), .write_sample(word), .write_aligned(aligned),
        .clk_sample, .reset_sample, .observation_strobe, .observation_sample, .observation_count,
        .observation_valid, .observation_restart, .observation_slip, .observation_fault, .slip_total
    );

    // ------------------------------------------------------------------------
    // Checks: consecutive samples, counts following the samples
    // ------------------------------------------------------------------------

    int          errors = 0;
    int          samples = 0;
    int          slips = 0;
    int          restarts = 0;
    bit          have_previous = 0;
    logic [13:0] previous;
    bit          count_slip_before = 0;
    bit          occupancy_slip_before = 0;
    realtime     start;

    always @(posedge clk_sample) begin
        if (observation_restart) begin
            restarts++;
            have_previous = 0;
        end
        if (observation_slip) begin
            slips++;
            $display("%t slip: count check %0d, occupancy check %0d", $time, count_slip_before, occupancy_slip_before);
        end
        count_slip_before     = crossing.count_slip && crossing.running;
        occupancy_slip_before = crossing.occupancy_slip && crossing.running;
        if (observation_strobe) begin
            if (have_previous && (observation_sample ^ 14'h2000) !== previous + 14'd1) begin
                errors++;
                $display("%t sample %h after %h", $time, observation_sample ^ 14'h2000, previous);
            end
            previous      = observation_sample ^ 14'h2000;
            have_previous = 1;
            samples++;
        end
    end

    initial begin
        #100 reset_adc = 0;
        #50  reset_sample = 0;
        #30000;
        $display("phase %0d: %0d samples, %0d restarts, %0d slips, valid %0d", FRAME_PHASE, samples, restarts, slips, observation_valid);
        if (!observation_valid || slips != 0 || restarts != 1 || samples < 2000) errors++;

        // ADC clock 10 ppm fast, one entry of drift every 1.25 ms
        if (FAST_ADC) begin
            drift_period = 8;
            drift = -1;
            start = $realtime;
            wait (slips != 0 || $realtime - start > 1600000.0);
            $display("10 ppm fast: first slip %0.1f us into the drift, ADC clock %0d ps", ($realtime - start) / 1000.0,
                     drift_total);
            if (slips == 0) $fatal(1, "tb_observation FAILED: no slip within 1.6 ms at 10 ppm");
            $display("tb_observation PASSED");
            $finish;
        end

        // Slow sweep up through the sampling instant and back onto it
        if (SWEEP) begin
            drift = 1;
            #1000000;
            drift = -1;
            #500000;
            drift = 0;
            #20000;
            $display("after the sweep, ADC clock %0d ps after its start: %0d restarts, %0d slips, valid %0d",
                     drift_total, restarts, slips, observation_valid);
            if (slips != 0 || restarts != 1 || !observation_valid) errors++;
        end

        // One missed ADC clock edge: counts stay consistent, occupancy drops
        drop_edge = 1;
        #10000;
        $display("after a missed edge: %0d restarts, %0d slips, total %0d, valid %0d", restarts, slips, slip_total, observation_valid);
        if (slips != 1 || restarts != 2 || !observation_valid) errors++;

        // Reset of clk_adc alone in mid-stream
        reset_adc = 1;
        #200 reset_adc = 0;
        #10000;
        $display("after an ADC reset: %0d restarts, valid %0d", restarts, observation_valid);
        if (restarts != 3 || !observation_valid) errors++;

        if (errors != 0) $fatal(1, "tb_observation FAILED with %0d errors", errors);
        $display("tb_observation PASSED");
        $finish;
    end

endmodule
