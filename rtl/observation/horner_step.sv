// ============================================================================
// horner_step.sv
// One Farrow Horner step on a split multiplier
// ============================================================================

// out = add + R16(multiplier value), with value split into a low part for the
// multiplier and a five-bit high part added as shifts
module horner_step (
    input  logic               clk_sample,
    input  logic               reset_sample,
    input  logic               in_valid,
    input  logic signed [21:0] in_value,
    input  logic signed [21:0] in_add,
    input  logic [16:0]        multiplier,
    output logic               out_valid,
    output logic signed [21:0] out_value
);

    function automatic logic signed [22:0] high_times(input logic [16:0] value, input logic signed [4:0] high);
        logic signed [22:0] sum;
        sum = '0;
        for (int j = 0; j < 4; j++)
            if (high[j])
                sum = sum + (23'(value) <<< j);
        if (high[4])
            sum = sum - (23'(value) <<< 4);
        return sum;
    endfunction

    function automatic logic signed [21:0] add_rounded(input logic signed [21:0] add, input logic signed [40:0] value);
        return add + 22'(value >>> 16);
    endfunction

    logic signed [17:0] low_a;
    logic signed [17:0] low_b;
    logic [16:0]        high_value;
    logic signed [4:0]  high_part;
    logic signed [21:0] add_a;
    logic               valid_a;

    always_ff @(posedge clk_sample) begin
        low_a      <= {1'b0, multiplier};
        low_b      <= {1'b0, in_value[16:0]};
        high_value <= multiplier;
        high_part  <= in_value[21:17];
        add_a      <= in_add;
        valid_a    <= in_valid && !reset_sample;
    end

    logic signed [35:0] low_product;
    logic signed [22:0] high_product;
    logic signed [21:0] add_b;
    logic               valid_b;

    always_ff @(posedge clk_sample) begin
        low_product  <= low_a * low_b;
        high_product <= high_times(high_value, high_part);
        add_b        <= add_a;
        valid_b      <= valid_a && !reset_sample;
    end

    logic signed [40:0] full;
    logic signed [21:0] add_c;
    logic               valid_c;

    always_ff @(posedge clk_sample) begin
        full    <= 41'(low_product) + (41'(high_product) <<< 17) + 41'sd32768;
        add_c   <= add_b;
        valid_c <= valid_b && !reset_sample;
    end

    always_ff @(posedge clk_sample) begin
        out_value <= add_rounded(add_c, full);
        out_valid <= valid_c && !reset_sample;
    end

endmodule
