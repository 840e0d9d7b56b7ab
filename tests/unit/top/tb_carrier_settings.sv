// ============================================================================
// tb_carrier_settings.sv
// Testbench of the carrier settings shadow registers
// ============================================================================

`timescale 1ns/1ps

module tb_carrier_settings;

    logic clk_sample = 0;
    logic reset_sample = 1;

    always #6.25 clk_sample = !clk_sample;

    logic         shadow_write = 0;
    logic [2:0]   shadow_kind = 0;
    logic [15:0]  shadow_address = 0;
    logic [31:0]  shadow_data = 0;
    logic         shadow_read = 0;
    logic [15:0]  shadow_read_address = 0;
    logic [31:0]  shadow_read_data;
    logic [7:0]   carrier_taken = 0;
    logic [7:0]   carrier_pending, carrier_enable;
    logic [255:0] carrier_frequency;
    logic [127:0] carrier_gain;

    carrier_settings dut (
        .clk_sample, .reset_sample,
        .shadow_write, .shadow_kind, .shadow_address, .shadow_data,
        .shadow_read, .shadow_read_address, .shadow_read_data,
        .carrier_taken, .carrier_pending, .carrier_enable, .carrier_frequency, .carrier_gain
    );

    int errors = 0;

    task automatic write(input logic [2:0] kind, input logic [15:0] address, input logic [31:0] data);
        @(posedge clk_sample);
        shadow_write   <= 1;
        shadow_kind    <= kind;
        shadow_address <= address;
        shadow_data    <= data;
        @(posedge clk_sample);
        shadow_write <= 0;
        @(negedge clk_sample);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
        @(posedge clk_sample);
        shadow_read         <= 1;
        shadow_read_address <= address;
        @(posedge clk_sample);
        shadow_read <= 0;
        @(negedge clk_sample);
        if (shadow_read_data !== expected) begin
            errors++;
            $display("read %h = %h, expected %h", address, shadow_read_data, expected);
        end
    endtask

    initial begin
        #30 reset_sample = 0;

        // Staged words alone do not commit
        write(3'd1, 16'h0034, 32'h0123_4567);
        write(3'd1, 16'h0038, 32'h0000_8000);
        if (carrier_pending !== 8'h00) begin errors++; $display("pending before commit"); end

        // Control word commits carrier 3
        write(3'd1, 16'h0030, 32'h1);
        if (carrier_pending !== 8'h08 || carrier_enable !== 8'h08) begin
            errors++; $display("commit: pending %b enable %b", carrier_pending, carrier_enable);
        end
        if (carrier_frequency[96 +: 32] !== 32'h0123_4567 || carrier_gain[48 +: 16] !== 16'h8000) begin
            errors++; $display("carrier 3 settings wrong");
        end
        expect_read(16'h0030, 32'h3);
        expect_read(16'h0034, 32'h0123_4567);

        // Taken by the shaping bank
        @(posedge clk_sample) carrier_taken <= 8'h08;
        @(posedge clk_sample) carrier_taken <= 8'h00;
        @(negedge clk_sample);
        if (carrier_pending !== 8'h00) begin errors++; $display("pending not cleared"); end
        expect_read(16'h0030, 32'h1);

        // Register-kind writes and other regions are ignored
        write(3'd5, 16'h0050, 32'h1);
        write(3'd1, 16'h0400, 32'h1);
        if (carrier_pending !== 8'h00 || carrier_enable !== 8'h08) begin
            errors++; $display("write outside the carrier region took effect");
        end

        if (errors != 0) $fatal(1, "tb_carrier_settings FAILED with %0d errors", errors);
        $display("tb_carrier_settings PASSED");
        $finish;
    end

endmodule
