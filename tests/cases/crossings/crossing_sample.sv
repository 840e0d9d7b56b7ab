// ============================================================================
// crossing_sample.sv
// Small two-clock design for the crossing checks
// ============================================================================

module crossing_sample (
    input  logic       clk_source,
    input  logic       clk_dest,
    input  logic       reset_in,
    input  logic [3:0] value,
    input  logic       value_valid,
    output logic [3:0] fifo_data,
    output logic       fifo_valid,
    output logic       level_dest,
    output logic       pulse_dest,
    output logic [3:0] raw_dest
);

    logic reset_source;
    logic reset_dest;

    reset_sync source_reset_sync (.clk(clk_source), .reset_in(reset_in), .reset_out(reset_source));
    reset_sync dest_reset_sync   (.clk(clk_dest),   .reset_in(reset_in), .reset_out(reset_dest));

    // Level through cdc_sync
    logic level_source;

    always_ff @(posedge clk_source)
        level_source <= reset_source ? 1'b0 : value[0];

    cdc_sync level_sync (.clk(clk_dest), .in(level_source), .out(level_dest));

    // Strobe as a toggle
    cdc_pulse strobe_crossing (
        .source_clk   (clk_source),
        .source_reset (reset_source),
        .source_pulse (value_valid && value[1]),
        .dest_clk     (clk_dest),
        .dest_reset   (reset_dest),
        .dest_pulse   (pulse_dest)
    );

    // Words through a Gray-pointer FIFO
    cdc_fifo #(.WIDTH(4), .DEPTH_LOG2(3)) words (
        .write_clk   (clk_source),
        .write_reset (reset_source),
        .write_valid (value_valid),
        .write_ready (),
        .write_data  (value),
        .read_clk    (clk_dest),
        .read_reset  (reset_dest),
        .read_valid  (fifo_valid),
        .read_ready  (1'b1),
        .read_data   (fifo_data)
    );

    // FIFO word register, which PLANT_RAW also feeds straight from clk_source
    logic [3:0] held_source;

    always_ff @(posedge clk_source)
        held_source <= value;

    // Multiplier block on clk_dest with input and output registers
    logic [7:0] product_dest;

    multiplier_registered #(.A_WIDTH(4), .B_WIDTH(4), .SIGNED(1'b0)) product (
        .clk         (clk_dest),
        .enable      (1'b1),
        .reset       (reset_dest),
        .operand_a   (fifo_data),
        .operand_b   (held_source),
        .product_out (product_dest)
    );

    always_ff @(posedge clk_dest)
`ifdef PLANT_RAW
        raw_dest <= fifo_data ^ held_source ^ product_dest[7:4];
`else
        raw_dest <= fifo_data ^ {3'b0, level_dest} ^ product_dest[7:4];
`endif

endmodule
