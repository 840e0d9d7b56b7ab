// ============================================================================
// cdc_fifo.sv
// Asynchronous FIFO with Gray-coded pointers
// ============================================================================

module cdc_fifo #(
    parameter int WIDTH           = 8,
    parameter int DEPTH_LOG2      = 4,
    parameter bit REGISTERED_READ = 1'b0
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,

    input  logic             read_clk,
    input  logic             read_reset,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    logic [WIDTH-1:0]    memory [DEPTH];
    logic [DEPTH_LOG2:0] write_gray;
    logic [DEPTH_LOG2:0] read_gray;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic [DEPTH_LOG2:0] write_binary;
    logic [DEPTH_LOG2:0] read_gray_synced;
    logic [DEPTH_LOG2:0] write_binary_next;
    logic                full;
    logic                write_enable;

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
        .clk (write_clk),
        .in  (read_gray),
        .out (read_gray_synced)
    );

    // Full when the pointers differ only in their two top Gray bits
    assign full = write_gray == {~read_gray_synced[DEPTH_LOG2 -: 2], read_gray_synced[DEPTH_LOG2-2:0]};
    assign write_ready       = !write_reset && !full;
    assign write_enable      = write_valid && write_ready;
    assign write_binary_next = write_binary + (DEPTH_LOG2 + 1)'(write_enable);

    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= to_gray(write_binary_next);
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_enable)
            memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic [DEPTH_LOG2:0] read_binary;
    logic [DEPTH_LOG2:0] write_gray_synced;
    logic [DEPTH_LOG2:0] read_binary_next;
    logic                read_advance;
    logic                not_empty;

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
        .clk (read_clk),
        .in  (write_gray),
        .out (write_gray_synced)
    );

    assign not_empty        = !read_reset && read_gray != write_gray_synced;
    assign read_binary_next = read_binary + (DEPTH_LOG2 + 1)'(read_advance);

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else begin
            read_binary <= read_binary_next;
            read_gray   <= to_gray(read_binary_next);
        end
    end

    generate
        if (REGISTERED_READ) begin : registered
            // The RAM output register holds the head, so a word is fetched as
            // soon as the register is free and the head falls through. This
            // form lets a deep FIFO map onto block RAM.
            assign read_advance = not_empty && (!read_valid || read_ready);

            always_ff @(posedge read_clk) begin
                if (read_reset)
                    read_valid <= 1'b0;
                else if (read_advance)
                    read_valid <= 1'b1;
                else if (read_ready)
                    read_valid <= 1'b0;
            end

            always_ff @(posedge read_clk)
                if (read_advance)
                    read_data <= memory[read_binary[DEPTH_LOG2-1:0]];
        end else begin : combinational
            assign read_valid   = not_empty;
            assign read_advance = read_valid && read_ready;

            // The word is read without a register. It was written at least two
            // read_clk edges before its pointer arrived, so it is stable.
            assign read_data = memory[read_binary[DEPTH_LOG2-1:0]];
        end
    endgenerate

endmodule
