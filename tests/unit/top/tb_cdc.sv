// ============================================================================
// tb_cdc.sv
// Testbench of cdc_fifo and cdc_handshake
// ============================================================================

`timescale 1ns/1ps

module tb_cdc;

    logic write_clk = 0;
    logic read_clk  = 0;
    logic write_reset = 1;
    logic read_reset  = 1;

    always #6.25 write_clk = !write_clk;
    always #6.85 read_clk  = !read_clk;

    int errors = 0;

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    logic        write_valid;
    logic        write_ready;
    logic [15:0] write_data;
    logic        read_valid;
    logic        read_ready;
    logic [15:0] read_data;

    cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(3)) fifo (
        .write_clk, .write_reset, .write_valid, .write_ready, .write_data,
        .read_clk, .read_reset, .read_valid, .read_ready, .read_data
    );

    int written = 0;
    int read_count = 0;
    int full_seen = 0;

    always @(posedge write_clk) begin
        if (write_reset) begin
            write_valid <= 0;
            write_data  <= 0;
        end else begin
            if (write_valid && write_ready) begin
                written    <= written + 1;
                write_data <= write_data + 16'd1;
            end
            if (!write_ready && !write_reset) full_seen <= full_seen + 1;
            write_valid <= (written + int'(write_valid && write_ready)) < 2000 && ($urandom % 4 != 0);
        end
    end

    always @(posedge read_clk) begin
        if (read_reset) begin
            read_ready <= 0;
        end else begin
            read_ready <= ($urandom % 3 != 0) || read_count > 1000;
            if (read_valid && read_ready) begin
                if (read_data !== 16'(read_count)) begin
                    errors <= errors + 1;
                    $display("fifo: read %0d, expected %0d", read_data, read_count);
                end
                read_count <= read_count + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    logic        source_valid;
    logic        source_ready;
    logic [31:0] source_data;
    logic        dest_valid;
    logic [31:0] dest_data;
    int          sent = 0;
    int          received = 0;

    cdc_handshake #(.WIDTH(32)) handshake (
        .source_clk(write_clk), .source_reset(write_reset), .source_valid, .source_ready, .source_data,
        .dest_clk(read_clk), .dest_reset(read_reset), .dest_valid, .dest_data
    );

    always @(posedge write_clk) begin
        if (write_reset) begin
            source_valid <= 0;
            source_data  <= 32'h1000;
        end else if (source_valid && source_ready) begin
            sent         <= sent + 1;
            source_data  <= source_data * 3 + 1;
            source_valid <= sent < 99;
        end else if (sent < 100) begin
            source_valid <= 1;
        end
    end

    logic [31:0] expected_value = 32'h1000;

    always @(posedge read_clk) begin
        if (dest_valid) begin
            if (dest_data !== expected_value) begin
                errors <= errors + 1;
                $display("handshake: got %h, expected %h", dest_data, expected_value);
            end
            expected_value <= expected_value * 3 + 1;
            received <= received + 1;
        end
    end

    initial begin
        #100 write_reset = 0;
        #37  read_reset  = 0;
        #60000;
        if (read_count != 2000) begin errors++; $display("fifo: %0d of 2000 words read", read_count); end
        if (full_seen == 0)     begin errors++; $display("fifo: never full"); end
        if (received != 100)    begin errors++; $display("handshake: %0d of 100 values", received); end
        if (sent != 100)        begin errors++; $display("handshake: %0d of 100 acknowledged", sent); end
        $display("tb_cdc: fifo %0d words, handshake %0d values, %0d errors", read_count, received, errors);
        if (errors != 0) $fatal(1, "tb_cdc FAILED");
        $display("tb_cdc PASSED");
        $finish;
    end

endmodule
