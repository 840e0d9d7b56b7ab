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
    logic signed [16:0] a_high;
    logic signed [16:0] a_low;
    logic signed [16:0] b_high;
    logic signed [16:0] b_low;

    assign a_signed = funct == 2'd1 || funct == 2'd2;
    assign b_signed = funct == 2'd1;
    assign a_wide   = {a_signed & a[31], a};
    assign b_wide   = {b_signed & b[31], b};
    assign a_high   = a_wide[32:16];
    assign a_low    = {1'b0, a_wide[15:0]};
    assign b_high   = b_wide[32:16];
    assign b_low    = {1'b0, b_wide[15:0]};

    // Partial products, registered at the multiplier outputs
    logic signed [33:0] product_high;
    logic signed [33:0] product_middle_a;
    logic signed [33:0] product_middle_b;
    logic signed [33:0] product_low;
    logic [1:0]         funct_q;

    always_ff @(posedge clk) begin
        product_high     <= a_high * b_high;
        product_middle_a <= a_high * b_low;
        product_middle_b <= a_low * b_high;
        product_low      <= a_low * b_low;
        funct_q          <= funct;
        done             <= start;
    end

    // Sum of shifted products, in the cycle after the start
    logic signed [34:0] middle;
    logic signed [63:0] product;

    assign middle  = {product_middle_a[33], product_middle_a} + {product_middle_b[33], product_middle_b};
    assign product = ({{30{product_high[33]}}, product_high} <<< 32)
                   + ({{29{middle[34]}}, middle} <<< 16)
                   + {{30{product_low[33]}}, product_low};

    assign result = funct_q == 2'd0 ? product[31:0] : product[63:32];

endmodule
