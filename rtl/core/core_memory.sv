// ============================================================================
// core_memory.sv
// Byte-lane block RAM with one fetch and one data port
// ============================================================================

module core_memory #(
    parameter int WORDS      = 4096,
    parameter bit FETCH_PORT = 1'b1
) (
    input  logic                       clk,

    // Read-only port
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [$clog2(WORDS)-1:0]   read_address,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]                read_data,

    // Read and write port
    input  logic                       access,
    input  logic [3:0]                 write_enable,
    input  logic [$clog2(WORDS)-1:0]   address,
    input  logic [31:0]                write_data,
    output logic [31:0]                data
);

    // Each lane is its own array so that Yosys maps byte writes to DP16KD
    // without the byte enables of the 36-bit mode. A fetch of the word that
    // is written in the same cycle returns an undefined value; no_rw_check
    // allows that, or Yosys doubles the blocks to keep old-data semantics.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        (* no_rw_check *)
        logic [7:0] bytes [0:WORDS-1];

        // Zero, as the block RAM comes out of configuration, so that an
        // unloaded core fetches an illegal instruction and halts. Synthesis
        // leaves it out, because configuration clears the blocks anyway and
        // read_slang does not unroll this many iterations.
`ifndef SYNTHESIS
        initial
            for (int word = 0; word < WORDS; word++)
                bytes[word] = 8'd0;
`endif

        if (FETCH_PORT) begin : g_fetch
            always_ff @(posedge clk)
                read_data[8*lane +: 8] <= bytes[read_address];
        end else begin : g_no_fetch
            assign read_data[8*lane +: 8] = 8'd0;
        end

        always_ff @(posedge clk) begin
            if (access) begin
                if (write_enable[lane])
                    bytes[address] <= write_data[8*lane +: 8];
                data[8*lane +: 8] <= bytes[address];
            end
        end
    end

endmodule
