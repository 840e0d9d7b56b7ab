// ============================================================================
// ddr_out.sv
// Double-data-rate output registers
// ============================================================================

module ddr_out #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] rise,
    input  logic [WIDTH-1:0] fall,
    output logic [WIDTH-1:0] pad
);

`ifdef SYNTHESIS

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
        ODDRX1F register_pair (
            .D0   (rise[bit_index]),
            .D1   (fall[bit_index]),
            .SCLK (clk),
            .RST  (1'b0),
            .Q    (pad[bit_index])
        );
    end

`else

    // Behavioral model: rise is driven while clk is high, fall while it is low
    logic [WIDTH-1:0] rise_hold;
    logic [WIDTH-1:0] fall_hold;

    always_ff @(posedge clk) begin
        rise_hold <= rise;
        fall_hold <= fall;
    end

    assign pad = clk ? rise_hold : fall_hold;

`endif

endmodule
