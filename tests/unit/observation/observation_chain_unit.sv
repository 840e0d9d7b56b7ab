// ============================================================================
// observation_chain_unit.sv
// Receiver and alignment side by side for the unit testbench
// ============================================================================

module observation_chain_unit (
    input  logic        clk_sample,
    input  logic        reset_sample,
    input  logic        sample_strobe,

    input  logic        word_valid,
    input  logic [13:0] word_sample,
    input  logic [3:0]  word_count,
    input  logic        restart,
    input  logic [17:0] iq_direct_i,
    input  logic [17:0] iq_direct_q,
    input  logic [17:0] iq_image_i,
    input  logic [17:0] iq_image_q,
    output logic        corrected_valid,
    output logic [15:0] corrected_i,
    output logic [15:0] corrected_q,

    input  logic        in_valid,
    input  logic [17:0] u_i,
    input  logic [17:0] u_q,
    input  logic [15:0] x_i,
    input  logic [15:0] x_q,
    input  logic [15:0] observation_i,
    input  logic [15:0] observation_q,
    input  logic [9:0]  delay,
    input  logic [15:0] fraction,
    input  logic [17:0] gain_i,
    input  logic [17:0] gain_q,
    output logic        aligned_valid,
    output logic [17:0] aligned_u_i,
    output logic [17:0] aligned_u_q,
    output logic [15:0] aligned_x_i,
    output logic [15:0] aligned_x_q,
    output logic [17:0] aligned_y_i,
    output logic [17:0] aligned_y_q
);

    observation_receiver receiver (
        .clk_sample      (clk_sample),
        .reset_sample    (reset_sample),
        .sample_strobe   (sample_strobe),
        .word_valid      (word_valid),
        .word_sample     (word_sample),
        .word_count      (word_count),
        .restart         (restart),
        .iq_direct_i     (iq_direct_i),
        .iq_direct_q     (iq_direct_q),
        .iq_image_i      (iq_image_i),
        .iq_image_q      (iq_image_q),
        .corrected_valid (corrected_valid),
        .corrected_i     (corrected_i),
        .corrected_q     (corrected_q)
    );

    alignment aligner (
        .clk_sample    (clk_sample),
        .reset_sample  (reset_sample),
        .reference_valid (in_valid),
        .in_valid      (in_valid),
        .u_i           (u_i),
        .u_q           (u_q),
        .x_i           (x_i),
        .x_q           (x_q),
        .corrected_i   (observation_i),
        .corrected_q   (observation_q),
        .delay         (delay),
        .fraction      (fraction),
        .gain_i        (gain_i),
        .gain_q        (gain_q),
        .aligned_valid (aligned_valid),
        .aligned_u_i   (aligned_u_i),
        .aligned_u_q   (aligned_u_q),
        .aligned_x_i   (aligned_x_i),
        .aligned_x_q   (aligned_x_q),
        .aligned_y_i   (aligned_y_i),
        .aligned_y_q   (aligned_y_q)
    );

endmodule
