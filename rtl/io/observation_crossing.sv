// ============================================================================
// observation_crossing.sv
// Fixed-latency ADC crossing into clk_sample with slip detection
// ============================================================================

module observation_crossing #(
    parameter int START_OCCUPANCY  = 8,
    parameter int AVERAGE_LOG2     = 6,
    parameter int SLIP_THRESHOLD   = 32
) (
    input  logic        clk_adc,
    input  logic        reset_adc,
    input  logic        write_valid,
    input  logic [13:0] write_sample,
    input  logic        write_aligned,

    input  logic        clk_sample,
    input  logic        reset_sample,
    output logic        observation_strobe,
    output logic [13:0] observation_sample,
    output logic [3:0]  observation_count,
    output logic        observation_valid,
    output logic        observation_restart,
    output logic        observation_slip,
    output logic        observation_fault,
    output logic [15:0] slip_total
);

    localparam int POINTER_BITS = 5;

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
        logic [POINTER_BITS-1:0] binary;
        binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--)
            binary[i] = binary[i+1] ^ gray[i];
        return binary;
    endfunction

    logic [17:0] memory [16];

    // ------------------------------------------------------------------------
    // Write side, clk_adc
    // ------------------------------------------------------------------------

    // No full flag: the reader keeps about half the entries in use and the
    // occupancy check below reports a drift long before a lap.
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_gray;

    always_ff @(posedge clk_adc) begin
        if (reset_adc) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_valid) begin
            write_binary <= write_binary + 1'b1;
            write_gray   <= to_gray(write_binary + 1'b1);
        end
    end

    // Each entry carries the count of samples written before it
    always_ff @(posedge clk_adc) begin
        if (write_valid)
            memory[write_binary[3:0]] <= {write_binary[3:0], write_sample};
    end

    // ------------------------------------------------------------------------
    // Synchronizers into clk_sample
    // ------------------------------------------------------------------------

    logic [POINTER_BITS-1:0] write_gray_synced;
    logic [POINTER_BITS-1:0] write_binary_synced;
    logic                    aligned_synced;
    logic                    writer_reset_synced;

    cdc_sync #(.WIDTH(POINTER_BITS)) pointer_sync (
        .clk (clk_sample),
        .in  (write_gray),
        .out (write_gray_synced)
    );

    cdc_sync #(.WIDTH(2)) status_sync (
        .clk (clk_sample),
        .in  ({write_aligned, reset_adc}),
        .out ({aligned_synced, writer_reset_synced})
    );

    assign write_binary_synced = to_binary(write_gray_synced);

    // A second sampler on the falling edge, half a period from the first.
    // Phase wander carries the write-pointer change across one sampling
    // instant at a time, while a missed or extra ADC edge moves both.
    (* async_reg = "true" *) logic [POINTER_BITS-1:0] falling_first;
    (* async_reg = "true" *) logic [POINTER_BITS-1:0] falling_second;
    logic [POINTER_BITS-1:0] falling_gray;
    logic [POINTER_BITS-1:0] falling_binary;

    always_ff @(negedge clk_sample) begin
        falling_first  <= write_gray;
        falling_second <= falling_first;
    end

    always_ff @(posedge clk_sample)
        falling_gray <= falling_second;

    assign falling_binary = to_binary(falling_gray);

    // ------------------------------------------------------------------------
    // Read side, clk_sample
    // ------------------------------------------------------------------------

    logic                    running;
    logic                    writer_ready;
    logic [4:0]              progress;
    logic [POINTER_BITS-1:0] write_previous;
    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] occupancy;
    logic                    empty;
    logic [17:0]             entry;
    logic [3:0]              own_count;
    logic [3:0]              count_offset;
    logic                    offset_known;
    logic                    count_slip;
    logic                    occupancy_slip;

    assign writer_ready = aligned_synced && !writer_reset_synced;
    assign occupancy    = write_binary_synced - read_binary;
    assign empty        = occupancy == '0;
    assign entry        = memory[read_binary[3:0]];
    assign count_slip   = running && (empty || (offset_known && entry[17:14] - own_count != count_offset));

    // Start half full once the writer has filled the whole ring once
    always_ff @(posedge clk_sample) begin
        write_previous <= write_binary_synced;

        if (reset_sample) begin
            running             <= 1'b0;
            progress            <= '0;
            read_binary         <= '0;
            own_count           <= '0;
            count_offset        <= '0;
            offset_known        <= 1'b0;
            observation_restart <= 1'b0;
        end else begin
            observation_restart <= 1'b0;

            if (!running) begin
                offset_known <= 1'b0;
                if (!writer_ready) begin
                    progress <= '0;
                end else if (progress < 5'd16) begin
                    progress <= progress + 5'(write_binary_synced - write_previous);
                end else begin
                    running             <= 1'b1;
                    progress            <= '0;
                    read_binary         <= write_binary_synced - POINTER_BITS'(START_OCCUPANCY);
                    own_count           <= '0;
                    observation_restart <= 1'b1;
                end
            end else if (!writer_ready || count_slip || occupancy_slip) begin
                running <= 1'b0;
            end else begin
                read_binary <= read_binary + 1'b1;
                own_count   <= own_count + 1'b1;
                if (!offset_known) begin
                    count_offset <= entry[17:14] - own_count;
                    offset_known <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy average
    // ------------------------------------------------------------------------

    // The occupancy seen through each sampler is summed over 2^AVERAGE_LOG2
    // cycles and compared with its own reference, the first sum after the
    // start. One sampler outside the threshold alone for two windows is a
    // step of the write-pointer change across its sampling instant. Its
    // reference moves to the new sum and the step is counted with its sign.
    // Bounded phase wander steps one sampler only, while a missed edge or a
    // frequency offset steps both the same way, at once or 6.25 ns of drift
    // apart. Both outside together for two windows is also a slip.
    localparam int SUM_BITS = POINTER_BITS + AVERAGE_LOG2 + 1;

    logic [AVERAGE_LOG2-1:0]    average_cycle;
    logic [POINTER_BITS-1:0]    falling_occupancy;
    logic signed [SUM_BITS-1:0] occupancy_sum  [2];
    logic signed [SUM_BITS-1:0] reference_sum  [2];
    logic signed [SUM_BITS-1:0] deviation      [2];
    logic signed [2:0]          step_count     [2];
    logic signed [2:0]          step_next      [2];
    logic [1:0]                 outside;
    logic [1:0]                 stepped;
    logic [1:0]                 wander_seen;
    logic                       reference_known;
    logic                       deviation_seen;
    logic                       both_outside;
    logic                       both_stepped;

    assign falling_occupancy = falling_binary - read_binary;

    for (genvar k = 0; k < 2; k++) begin : sampler_deviation
        assign deviation[k] = occupancy_sum[k] - reference_sum[k];
        assign outside[k]   = deviation[k] >= SUM_BITS'(SLIP_THRESHOLD) ||
                              deviation[k] <= -SUM_BITS'(SLIP_THRESHOLD);
    end

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            stepped[k]   = outside[k] && !both_outside && wander_seen[k];
            step_next[k] = step_count[k];
            if (stepped[k] && deviation[k] < 0 && step_count[k] != -3'sd4)
                step_next[k] = step_count[k] - 3'sd1;
            else if (stepped[k] && deviation[k] > 0 && step_count[k] != 3'sd3)
                step_next[k] = step_count[k] + 3'sd1;
        end
    end

    assign both_outside = outside == 2'b11;
    assign both_stepped = step_next[0] != '0 && step_next[1] != '0 && step_next[0][2] == step_next[1][2];

    always_ff @(posedge clk_sample) begin
        occupancy_slip <= 1'b0;

        if (reset_sample || !running) begin
            average_cycle    <= '0;
            occupancy_sum[0] <= '0;
            occupancy_sum[1] <= '0;
            reference_sum[0] <= '0;
            reference_sum[1] <= '0;
            step_count[0]    <= '0;
            step_count[1]    <= '0;
            reference_known  <= 1'b0;
            deviation_seen   <= 1'b0;
            wander_seen      <= '0;
        end else begin
            average_cycle <= average_cycle + 1'b1;
            if (average_cycle == '1) begin
                occupancy_sum[0] <= SUM_BITS'(occupancy);
                occupancy_sum[1] <= SUM_BITS'(falling_occupancy);
                if (!reference_known) begin
                    reference_sum[0] <= occupancy_sum[0] + SUM_BITS'(occupancy);
                    reference_sum[1] <= occupancy_sum[1] + SUM_BITS'(falling_occupancy);
                    reference_known  <= 1'b1;
                end else begin
                    deviation_seen <= both_outside;
                    occupancy_slip <= (both_outside && deviation_seen) || both_stepped;
                    for (int k = 0; k < 2; k++) begin
                        wander_seen[k] <= outside[k] && !both_outside;
                        step_count[k]  <= step_next[k];
                        if (stepped[k])
                            reference_sum[k] <= occupancy_sum[k];
                    end
                end
            end else begin
                occupancy_sum[0] <= occupancy_sum[0] + SUM_BITS'(occupancy);
                occupancy_sum[1] <= occupancy_sum[1] + SUM_BITS'(falling_occupancy);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            observation_strobe <= 1'b0;
            observation_sample <= '0;
            observation_count  <= '0;
            observation_valid  <= 1'b0;
            observation_slip   <= 1'b0;
            observation_fault  <= 1'b1;
            slip_total         <= '0;
        end else begin
            observation_strobe <= running && writer_ready && !count_slip && !occupancy_slip;
            observation_sample <= entry[13:0];
            observation_count  <= entry[17:14];
            observation_valid  <= running && writer_ready && !count_slip && !occupancy_slip;
            observation_slip   <= running && (count_slip || occupancy_slip);
            observation_fault  <= !writer_ready;
            if (running && (count_slip || occupancy_slip))
                slip_total <= slip_total + 1'b1;
        end
    end

endmodule
