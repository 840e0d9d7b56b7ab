// ============================================================================
// gray_to_binary.sv
// 32-bit Gray to binary decode in three LUT levels
// ============================================================================

module gray_to_binary (
    input  logic [31:0] gray,
    output logic [31:0] binary
);

`ifdef SYNTHESIS

    // Bit b is the XOR of Gray bits 31 down to b. Synthesis rebuilds any
    // written form of this as a chain of one LUT per bit, so the three levels
    // are placed as LUT4 cells: XOR of 4, of 16, then of 32 bits.
    localparam logic [15:0] PARITY = 16'h6996;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] level_1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [47:0] level_2;
    logic [31:0] level_3;

    assign level_1[47:32] = '0;
    assign level_2[47:32] = '0;

    for (genvar b = 0; b < 32; b++) begin : gen_bit
        /* verilator lint_off UNUSEDSIGNAL */
        logic [34:0] padded;
        /* verilator lint_on UNUSEDSIGNAL */

        assign padded = {3'b000, gray};

        LUT4 #(.INIT(PARITY)) xor_4 (
            .A (padded[b]), .B (padded[b + 1]), .C (padded[b + 2]), .D (padded[b + 3]),
            .Z (level_1[b])
        );

        LUT4 #(.INIT(PARITY)) xor_16 (
            .A (level_1[b]), .B (level_1[b + 4]), .C (level_1[b + 8]), .D (level_1[b + 12]),
            .Z (level_2[b])
        );

        LUT4 #(.INIT(PARITY)) xor_32 (
            .A (level_2[b]), .B (level_2[b + 16]), .C (1'b0), .D (1'b0),
            .Z (level_3[b])
        );

        assign binary[b] = level_3[b];
    end

`else

    always_comb
        for (int b = 0; b < 32; b++)
            binary[b] = ^(gray >> b);

`endif

endmodule
