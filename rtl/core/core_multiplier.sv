// ============================================================================
// core_multiplier.sv
// 33 by 33 multiplier from four 18 by 18 products
// ============================================================================

module core_multiplier (
    input  logic         clk,
    input  logic         start,
    input  logic [1:0]   funct,        // 0 MUL, 1 MULH, 2 MULHSU, 3 MULHU
    input  logic [31:0]  a,
    input  logic [31:0]  b,
    output logic         done,
    output logic [31:0]  result
);

    // Operand split
    logic signed [32:0] a_wide;
    logic signed [32:0] b_wide;
    logic               a_signed;
    logic               b_signed;

    assign a_signed = funct == 2'd1 || funct == 2'd2;
    assign b_signed = funct == 2'd1;
    assign a_wide   = {a_signed & a[31], a};
    assign b_wide   = {b_signed & b[31], b};

    logic signed [16:0] a_high_q;
    logic signed [16:0] a_low_q;
    logic signed [16:0] b_high_q;
    logic signed [16:0] b_low_q;
    logic [1:0]         funct_q;
    logic               stage_1;

    always_ff @(posedge clk) begin
        a_high_q <= a_wide[32:16];
        a_low_q  <= {1'b0, a_wide[15:0]};
        b_high_q <= b_wide[32:16];
        b_low_q  <= {1'b0, b_wide[15:0]};
        funct_q  <= funct;
        stage_1  <= start;
    end

    // Partial products
    logic signed [33:0] product_high;
    logic signed [33:0] product_middle_a;
    logic signed [33:0] product_middle_b;
    logic signed [33:0] product_low;
    logic [1:0]         funct_qq;
    logic               stage_2;

    always_ff @(posedge clk) begin
        product_high     <= a_high_q * b_high_q;
        product_middle_a <= a_high_q * b_low_q;
        product_middle_b <= a_low_q * b_high_q;
        product_low      <= a_low_q * b_low_q;
        funct_qq         <= funct_q;
        stage_2          <= stage_1;
    end

    // Sum of shifted products
    logic signed [63:0] product;

    assign product = ({{30{product_high[33]}}, product_high} <<< 32)
                   + ({{30{product_middle_a[33]}}, product_middle_a} <<< 16)
                   + ({{30{product_middle_b[33]}}, product_middle_b} <<< 16)
                   + {{30{product_low[33]}}, product_low};

    always_ff @(posedge clk) begin
        result <= funct_qq == 2'd0 ? product[31:0] : product[63:32];
        done   <= stage_2;
    end

endmodule
