// ============================================================================
// peak_cancellation.sv
// Peak-cancellation crest-factor reduction for one path
// ============================================================================

module peak_cancellation #(
    parameter int PULSE_LENGTH = 128,
    parameter int GENERATORS   = 4
) (
    input  logic               clk_sample,
    input  logic               reset_sample,

    input  logic               in_valid,
    input  logic signed [17:0] in_i,
    input  logic signed [17:0] in_q,

    output logic               out_valid,
    output logic signed [17:0] out_i,
    output logic signed [17:0] out_q,

    input  logic [16:0]        threshold,
    input  logic               pulse_bank_select,
    output logic [1:0]         pulse_bank_in_use,
    output logic               peak_detected,
    output logic               peak_dropped,

    input  logic               clk_ctl,
    input  logic               pulse_write,
    input  logic               pulse_bank,
    input  logic [9:0]         pulse_index,
    input  logic signed [17:0] pulse_i,
    input  logic signed [17:0] pulse_q
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int TAP_BITS     = $clog2(PULSE_LENGTH);
    localparam int PAIRS        = (GENERATORS + 1) / 2;
    localparam int OVERHEAD     = 13;
    localparam int LATENCY      = PULSE_LENGTH / 2 + OVERHEAD;
    localparam int DELAY_READ   = LATENCY - 2;
    localparam int DELAY_BITS   = $clog2(DELAY_READ + 2);
    localparam int HOLD         = LATENCY + PULSE_LENGTH;
    localparam int HOLD_BITS    = $clog2(HOLD + 1);
    localparam int START_BITS   = $clog2(LATENCY + 1);

    // Stage valid bits, one per cycle after the input strobe
    logic [23:1] valid;

    always_ff @(posedge clk_sample) begin
        if (reset_sample) valid <= '0;
        else              valid <= {valid[22:1], in_valid};
    end

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic signed [17:0] sample_i_1, sample_q_1;
    logic [16:0]        threshold_1;
    logic               bank_1;

    always_ff @(posedge clk_sample) begin
        sample_i_1  <= in_i;
        sample_q_1  <= in_q;
        threshold_1 <= threshold;
        bank_1      <= pulse_bank_select;
    end

    // ------------------------------------------------------------------------
    // Power and squared threshold
    // ------------------------------------------------------------------------

    // The blocks take the input words into their own registers, beside
    // sample_i_1, sample_q_1 and threshold_1
    logic signed [35:0] square_i_2, square_q_2;
    logic [33:0]        threshold_square_2;
    logic signed [17:0] sample_i_2, sample_q_2;
    logic [16:0]        threshold_2;
    logic               bank_2;

    multiplier_registered square_i (
        .clk (clk_sample), .enable (1'b1), .reset (1'b0),
        .operand_a (in_i), .operand_b (in_i), .product_out (square_i_2)
    );

    multiplier_registered square_q (
        .clk (clk_sample), .enable (1'b1), .reset (1'b0),
        .operand_a (in_q), .operand_b (in_q), .product_out (square_q_2)
    );

    multiplier_registered #(
        .A_WIDTH (17),
        .B_WIDTH (17),
        .SIGNED  (1'b0)
    ) threshold_square (
        .clk (clk_sample), .enable (1'b1), .reset (1'b0),
        .operand_a (threshold), .operand_b (threshold), .product_out (threshold_square_2)
    );

    always_ff @(posedge clk_sample) begin
        sample_i_2         <= sample_i_1;
        sample_q_2         <= sample_q_1;
        threshold_2        <= threshold_1;
        bank_2             <= bank_1;
    end

    logic [35:0]        power_3;
    logic [33:0]        threshold_square_3;
    logic signed [17:0] sample_i_3, sample_q_3;
    logic [16:0]        threshold_3;
    logic               bank_3;

    always_ff @(posedge clk_sample) begin
        power_3            <= 36'(square_i_2) + 36'(square_q_2);
        threshold_square_3 <= threshold_square_2;
        sample_i_3         <= sample_i_2;
        sample_q_3         <= sample_q_2;
        threshold_3        <= threshold_2;
        bank_3             <= bank_2;
    end

    // ------------------------------------------------------------------------
    // Sample history: newest, candidate, oldest
    // ------------------------------------------------------------------------

    logic [35:0]        power_new, power_candidate, power_old;
    logic [33:0]        threshold_square_candidate;
    logic [16:0]        threshold_candidate;
    logic signed [17:0] sample_i_candidate, sample_q_candidate;
    logic signed [17:0] sample_i_new, sample_q_new;
    logic [33:0]        threshold_square_new;
    logic [16:0]        threshold_new;
    logic               bank_new, bank_candidate;

    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            power_new                  <= '0;
            power_candidate            <= '0;
            power_old                  <= '0;
            threshold_square_new       <= '0;
            threshold_square_candidate <= '0;
            threshold_new              <= '0;
            threshold_candidate        <= '0;
        end else if (valid[3]) begin
            power_new                  <= power_3;
            power_candidate            <= power_new;
            power_old                  <= power_candidate;
            threshold_square_new       <= threshold_square_3;
            threshold_square_candidate <= threshold_square_new;
            threshold_new              <= threshold_3;
            threshold_candidate        <= threshold_new;
        end
    end

    always_ff @(posedge clk_sample) begin
        if (valid[3]) begin
            sample_i_new       <= sample_i_3;
            sample_q_new       <= sample_q_3;
            sample_i_candidate <= sample_i_new;
            sample_q_candidate <= sample_q_new;
            bank_new           <= bank_3;
            bank_candidate     <= bank_new;
        end
    end

    // ------------------------------------------------------------------------
    // Peak test and exponent of the candidate power
    // ------------------------------------------------------------------------

    // Exponent e is the smallest with power < 2^(10 + 2e), kept one-hot
    logic [13:1] power_above;
    logic [13:0] exponent_onehot;

    for (genvar step = 1; step <= 13; step++) begin : exponent_step
        assign power_above[step] = (power_candidate >> (8 + 2 * step)) != '0;
        if (step < 13) begin : middle
            assign exponent_onehot[step] = power_above[step] && !power_above[step + 1];
        end
    end

    assign exponent_onehot[0]  = !power_above[1];
    assign exponent_onehot[13] = power_above[13];

    logic               peak_5;
    logic [13:0]        exponent_onehot_5;
    logic [3:0]         exponent_5;
    logic [35:0]        power_5;
    logic [16:0]        threshold_5;
    logic signed [17:0] sample_i_5, sample_q_5;
    logic               bank_5;

    always_ff @(posedge clk_sample) begin
        peak_5      <= valid[4] && threshold_candidate != '0 &&
                       power_candidate > 36'(threshold_square_candidate) &&
                       power_candidate >= power_old &&
                       power_candidate > power_new;
        exponent_onehot_5 <= exponent_onehot;
        exponent_5  <= '0;
        for (int step = 1; step <= 13; step++)
            if (exponent_onehot[step]) exponent_5 <= 4'(step);
        power_5     <= power_candidate;
        threshold_5 <= threshold_candidate;
        sample_i_5  <= sample_i_candidate;
        sample_q_5  <= sample_q_candidate;
        bank_5      <= bank_candidate;
    end

    // ------------------------------------------------------------------------
    // Excess scale 1 - threshold / |x|
    // ------------------------------------------------------------------------

    logic [9:0] mantissa;

    always_comb begin
        mantissa = '0;
        for (int step = 0; step <= 13; step++)
            if (exponent_onehot_5[step]) mantissa = mantissa | power_5[2 * step +: 10];
    end

    logic [9:0]  rsqrt_address_6;
    logic [16:0] rsqrt_7;

    always_ff @(posedge clk_sample)
        rsqrt_address_6 <= mantissa[9:8] != 2'b00 ? {mantissa[9:8] - 2'd1, mantissa[7:0]} : 10'd0;

    peak_cancellation_rsqrt rsqrt_rom (
        .clk     (clk_sample),
        .address (rsqrt_address_6),
        .value   (rsqrt_7)
    );

    // Candidate fields ride alongside the scale pipeline
    logic               peak_pipe     [6:14];
    logic               bank_pipe     [6:14];
    logic [3:0]         exponent_pipe [6:14];
    logic [16:0]        threshold_pipe[6:14];
    logic signed [17:0] sample_i_pipe [11:12];
    logic signed [17:0] sample_q_pipe [11:12];

    always_ff @(posedge clk_sample) begin
        peak_pipe[6]      <= peak_5;
        bank_pipe[6]      <= bank_5;
        exponent_pipe[6]  <= exponent_5;
        threshold_pipe[6] <= threshold_5;
        for (int stage = 7; stage <= 14; stage++) begin
            peak_pipe[stage]      <= peak_pipe[stage - 1];
            bank_pipe[stage]      <= bank_pipe[stage - 1];
            exponent_pipe[stage]  <= exponent_pipe[stage - 1];
            threshold_pipe[stage] <= threshold_pipe[stage - 1];
        end
    end

    // Sample stages 6 to 11 in LUT RAM, written in every cycle like the
    // registers they replace. The pointer starts from its power-up value and
    // has no reset, so the delay runs on through a reset as before.
    logic [35:0] sample_memory [16];

    /* verilator lint_off PROCASSINIT */
    logic [2:0]  sample_write = '0;
    /* verilator lint_on PROCASSINIT */

    initial
        for (int entry = 0; entry < 16; entry++)
            sample_memory[entry] = '0;

    always_ff @(posedge clk_sample) begin
        sample_memory[{1'b0, sample_write}] <= {sample_i_5, sample_q_5};
        sample_write <= sample_write + 3'd1;
    end

    assign {sample_i_pipe[11], sample_q_pipe[11]} = sample_memory[{1'b0, sample_write + 3'd2}];

    always_ff @(posedge clk_sample) begin
        sample_i_pipe[12] <= sample_i_pipe[11];
        sample_q_pipe[12] <= sample_q_pipe[11];
    end

    logic [33:0]        ratio_product_9;
    logic [34:0]        ratio_rounded_10;
    logic [34:0]        ratio_11;
    logic signed [17:0] scale_11;
    logic signed [35:0] excess_product_i_13, excess_product_q_13;
    logic signed [17:0] excess_i_14, excess_q_14;

    logic signed [35:0] scale_wide;
    assign scale_wide = 36'sd131072 - $signed({1'b0, ratio_11});
    assign scale_11   = scale_wide < 0 ? 18'sd0 :
                        scale_wide > 36'sd131071 ? 18'sd131071 : 18'(scale_wide);

    // The ROM word goes straight into the multiplier's input register, which
    // stands in for the fabric register that used to follow the ROM
    multiplier_registered #(
        .A_WIDTH (17),
        .B_WIDTH (17),
        .SIGNED  (1'b0)
    ) ratio_multiplier (
        .clk (clk_sample), .enable (1'b1), .reset (1'b0),
        .operand_a (threshold_pipe[7]), .operand_b (rsqrt_7), .product_out (ratio_product_9)
    );

    multiplier_registered excess_multiplier_i (
        .clk (clk_sample), .enable (1'b1), .reset (1'b0),
        .operand_a (sample_i_pipe[11]), .operand_b (scale_11), .product_out (excess_product_i_13)
    );

    multiplier_registered excess_multiplier_q (
        .clk (clk_sample), .enable (1'b1), .reset (1'b0),
        .operand_a (sample_q_pipe[11]), .operand_b (scale_11), .product_out (excess_product_q_13)
    );

    always_ff @(posedge clk_sample) begin
        ratio_rounded_10    <= 35'(ratio_product_9) + (35'd8 << exponent_pipe[9]);
        ratio_11            <= ratio_rounded_10 >> (4 + exponent_pipe[10]);
        excess_i_14         <= 18'((excess_product_i_13 + 36'sd65536) >>> 17);
        excess_q_14         <= 18'((excess_product_q_13 + 36'sd65536) >>> 17);
    end

    // ------------------------------------------------------------------------
    // Generator pool
    // ------------------------------------------------------------------------

    logic [GENERATORS-1:0] generator_busy;
    logic [TAP_BITS-1:0]   generator_tap    [GENERATORS];
    logic                  generator_bank   [GENERATORS];
    logic signed [17:0]    generator_excess_i [GENERATORS];
    logic signed [17:0]    generator_excess_q [GENERATORS];

    logic [GENERATORS-1:0] generator_free;
    logic [GENERATORS-1:0] generator_start;
    logic                  start_request;

    assign start_request = valid[14] && peak_pipe[14];

    always_comb begin
        for (int index = 0; index < GENERATORS; index++)
            generator_free[index] = !generator_busy[index] ||
                                    generator_tap[index] == TAP_BITS'(PULSE_LENGTH - 1);
        generator_start = '0;
        for (int index = GENERATORS - 1; index >= 0; index--)
            if (generator_free[index]) generator_start = GENERATORS'(1) << index;
        if (!start_request) generator_start = '0;
    end

    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            peak_detected <= 1'b0;
            peak_dropped  <= 1'b0;
        end else begin
            peak_detected <= valid[14] && peak_pipe[14];
            peak_dropped  <= valid[14] && peak_pipe[14] && generator_free == '0;
        end
    end

    for (genvar index = 0; index < GENERATORS; index++) begin : generator
        always_ff @(posedge clk_sample) begin
            if (reset_sample) begin
                generator_busy[index]     <= 1'b0;
                generator_tap[index]      <= '0;
                generator_bank[index]     <= 1'b0;
                generator_excess_i[index] <= '0;
                generator_excess_q[index] <= '0;
            end else if (valid[14]) begin
                if (generator_start[index]) begin
                    generator_busy[index]     <= 1'b1;
                    generator_tap[index]      <= '0;
                    generator_bank[index]     <= bank_pipe[14];
                    generator_excess_i[index] <= excess_i_14;
                    generator_excess_q[index] <= excess_q_14;
                end else if (generator_busy[index]) begin
                    if (generator_tap[index] == TAP_BITS'(PULSE_LENGTH - 1)) begin
                        generator_busy[index]     <= 1'b0;
                        generator_excess_i[index] <= '0;
                        generator_excess_q[index] <= '0;
                    end else begin
                        generator_tap[index] <= generator_tap[index] + 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pulse RAM, one copy per generator pair
    // ------------------------------------------------------------------------

    logic signed [17:0] pulse_tap_i [GENERATORS];
    logic signed [17:0] pulse_tap_q [GENERATORS];
    logic signed [17:0] pulse_next_i [GENERATORS];
    logic signed [17:0] pulse_next_q [GENERATORS];

    logic                write_enable;
    logic [TAP_BITS:0]   write_address;

    assign write_enable  = pulse_write && (pulse_index >> TAP_BITS) == '0;
    assign write_address = {pulse_bank, pulse_index[TAP_BITS-1:0]};

    for (genvar pair = 0; pair < PAIRS; pair++) begin : pulse_ram
        localparam int EVEN = 2 * pair;
        localparam int ODD  = 2 * pair + 1 < GENERATORS ? 2 * pair + 1 : 2 * pair;

        logic [35:0]       memory [2 * PULSE_LENGTH];
        logic [TAP_BITS:0] read_address;
        logic [35:0]       read_data;
        logic [35:0]       even_hold;

        // Zero, as the block RAM comes out of configuration. An idle generator
        // multiplies a zero excess by unwritten taps, which must not be unknown.
        initial
            for (int entry = 0; entry < 2 * PULSE_LENGTH; entry++)
                memory[entry] = '0;

        always_ff @(posedge clk_ctl)
            if (write_enable) memory[write_address] <= {pulse_i, pulse_q};

        // Even generator reads in the first cycle after the pool strobe, odd in the second
        assign read_address = valid[15] ? {generator_bank[EVEN], generator_tap[EVEN]}
                                        : {generator_bank[ODD], generator_tap[ODD]};

        always_ff @(posedge clk_sample)
            read_data <= memory[read_address];

        // Taps as they will be after this edge, for the multiplier inputs
        assign pulse_next_i[EVEN] = valid[17] ? even_hold[35:18] : pulse_tap_i[EVEN];
        assign pulse_next_q[EVEN] = valid[17] ? even_hold[17:0] : pulse_tap_q[EVEN];
        if (ODD != EVEN) begin : odd
            assign pulse_next_i[ODD] = valid[17] ? read_data[35:18] : pulse_tap_i[ODD];
            assign pulse_next_q[ODD] = valid[17] ? read_data[17:0] : pulse_tap_q[ODD];
        end

        always_ff @(posedge clk_sample) begin
            if (valid[16]) even_hold <= read_data;
            pulse_tap_i[EVEN] <= pulse_next_i[EVEN];
            pulse_tap_q[EVEN] <= pulse_next_q[EVEN];
            if (ODD != EVEN) begin
                pulse_tap_i[ODD] <= pulse_next_i[ODD];
                pulse_tap_q[ODD] <= pulse_next_q[ODD];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Complex products, real part then imaginary part on one multiplier pair
    // ------------------------------------------------------------------------

    // Each product is kept as its bits 36:16 and its rounding bit 15, since
    // (x + 2^15) >>> 16 equals (x >>> 16) + x[15]. The rounding bit is added
    // in the cancellation sum, which leaves one carry chain after the
    // multiplier blocks. The sum of two products of 18 by 18 bits stays
    // below 2^36 in magnitude, so the 21-bit result never wraps either way.
    logic signed [20:0] product_real [GENERATORS];
    logic signed [20:0] product_imag [GENERATORS];
    logic               round_real   [GENERATORS];
    logic               round_imag   [GENERATORS];

    for (genvar index = 0; index < GENERATORS; index++) begin : product
        logic signed [17:0] excess_i_delay [2];
        logic signed [17:0] excess_q_delay [2];
        logic signed [17:0] tap_first, tap_second;
        logic signed [35:0] multiply_first, multiply_second;
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [36:0] combined;
        /* verilator lint_on UNUSEDSIGNAL */

        // The excess lags the generator by three cycles to meet its own taps,
        // the last of them in the multiplier block
        always_ff @(posedge clk_sample) begin
            excess_i_delay[0] <= generator_excess_i[index];
            excess_q_delay[0] <= generator_excess_q[index];
            excess_i_delay[1] <= excess_i_delay[0];
            excess_q_delay[1] <= excess_q_delay[0];
        end

        // The block registers the tap that the fabric registers will hold
        // after this edge, I then Q, so the tap order is that of valid[18]
        assign tap_first  = valid[17] ? pulse_next_i[index] : pulse_next_q[index];
        assign tap_second = valid[17] ? pulse_next_q[index] : pulse_next_i[index];

        multiplier_registered multiplier_first (
            .clk (clk_sample), .enable (1'b1), .reset (1'b0),
            .operand_a (excess_i_delay[1]), .operand_b (tap_first), .product_out (multiply_first)
        );

        multiplier_registered multiplier_second (
            .clk (clk_sample), .enable (1'b1), .reset (1'b0),
            .operand_a (excess_q_delay[1]), .operand_b (tap_second), .product_out (multiply_second)
        );

        assign combined = valid[19] ? 37'(multiply_first) - 37'(multiply_second)
                                    : 37'(multiply_first) + 37'(multiply_second);

        always_ff @(posedge clk_sample) begin
            if (valid[19]) begin
                product_real[index] <= combined[36:16];
                round_real[index]   <= combined[15];
            end
            if (valid[20]) begin
                product_imag[index] <= combined[36:16];
                round_imag[index]   <= combined[15];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cancellation sum
    // ------------------------------------------------------------------------

    localparam int HALF = (GENERATORS + 1) / 2;

    logic signed [22:0] partial_i [2];
    logic signed [22:0] partial_q [2];
    logic signed [23:0] cancel_i_23, cancel_q_23;

    always_ff @(posedge clk_sample) begin
        for (int half = 0; half < 2; half++) begin
            logic signed [22:0] sum_i, sum_q;
            logic        [2:0]  rounds_i, rounds_q;
            sum_i    = '0;
            sum_q    = '0;
            rounds_i = '0;
            rounds_q = '0;
            for (int index = 0; index < GENERATORS; index++) begin
                if (index / HALF == half) begin
                    sum_i    = sum_i + 23'(product_real[index]);
                    sum_q    = sum_q + 23'(product_imag[index]);
                    rounds_i = rounds_i + 3'(round_real[index]);
                    rounds_q = rounds_q + 3'(round_imag[index]);
                end
            end
            sum_i = sum_i + 23'(rounds_i);
            sum_q = sum_q + 23'(rounds_q);
            partial_i[half] <= sum_i;
            partial_q[half] <= sum_q;
        end
        cancel_i_23 <= 24'(partial_i[0]) + 24'(partial_i[1]);
        cancel_q_23 <= 24'(partial_q[0]) + 24'(partial_q[1]);
    end

    // ------------------------------------------------------------------------
    // Main path delay
    // ------------------------------------------------------------------------

    // One block for I and one for Q. The first register after the read is the
    // block output register.
    logic [DELAY_BITS-1:0] delay_write_pointer;
    logic [DELAY_BITS-1:0] delay_read_pointer;
    logic [35:0]           delay_stage [2];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0]           delay_write_side;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk_sample) begin
        if (reset_sample)  delay_write_pointer <= '0;
        else if (valid[1]) delay_write_pointer <= delay_write_pointer + 1'b1;
    end

    assign delay_read_pointer = delay_write_pointer - DELAY_BITS'(DELAY_READ);

    ram_dual_port_registered #(
        .ADDRESS_WIDTH (DELAY_BITS)
    ) delay_memory_i (
        .clk_a        (clk_sample),
        .enable_a     (valid[1]),
        .write_a      (1'b1),
        .address_a    (delay_write_pointer),
        .write_data_a (sample_i_1),
        .read_data_a  (delay_write_side[35:18]),
        .clk_b        (clk_sample),
        .enable_b     (1'b1),
        .address_b    (delay_read_pointer),
        .read_data_b  (delay_stage[0][35:18])
    );

    ram_dual_port_registered #(
        .ADDRESS_WIDTH (DELAY_BITS)
    ) delay_memory_q (
        .clk_a        (clk_sample),
        .enable_a     (valid[1]),
        .write_a      (1'b1),
        .address_a    (delay_write_pointer),
        .write_data_a (sample_q_1),
        .read_data_a  (delay_write_side[17:0]),
        .clk_b        (clk_sample),
        .enable_b     (1'b1),
        .address_b    (delay_read_pointer),
        .read_data_b  (delay_stage[0][17:0])
    );

    always_ff @(posedge clk_sample)
        delay_stage[1] <= delay_stage[0];

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    function automatic logic signed [17:0] saturate(input logic signed [24:0] value);
        if (value > 25'sd131071)       return 18'sd131071;
        else if (value < -25'sd131072) return -18'sd131072;
        else                           return 18'(value);
    endfunction

    logic [START_BITS-1:0] start_count;

    always_ff @(posedge clk_sample) begin
        if (reset_sample)
            start_count <= '0;
        else if (valid[23] && start_count != START_BITS'(LATENCY - 12))
            start_count <= start_count + 1'b1;
    end

    always_ff @(posedge clk_sample) begin
        if (reset_sample) out_valid <= 1'b0;
        else              out_valid <= valid[23] && start_count == START_BITS'(LATENCY - 12);
    end

    always_ff @(posedge clk_sample) begin
        if (valid[23]) begin
            out_i <= saturate(25'($signed(delay_stage[1][35:18])) - 25'(cancel_i_23));
            out_q <= saturate(25'($signed(delay_stage[1][17:0])) - 25'(cancel_q_23));
        end
    end

    // ------------------------------------------------------------------------
    // Pulse bank state
    // ------------------------------------------------------------------------

    logic [HOLD_BITS-1:0] bank_hold [2];

    for (genvar bank = 0; bank < 2; bank++) begin : hold
        logic [HOLD_BITS-1:0] hold_next;
        assign hold_next = pulse_bank_select == 1'(bank) ? HOLD_BITS'(HOLD) :
                           bank_hold[bank] != '0 ? bank_hold[bank] - 1'b1 : '0;

        always_ff @(posedge clk_sample) begin
            if (reset_sample) begin
                bank_hold[bank]         <= '0;
                pulse_bank_in_use[bank] <= 1'b0;
            end else if (in_valid) begin
                bank_hold[bank]         <= hold_next;
                pulse_bank_in_use[bank] <= hold_next != '0;
            end
        end
    end

endmodule
