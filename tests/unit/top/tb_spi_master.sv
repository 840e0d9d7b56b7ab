// ============================================================================
// tb_spi_master.sv
// Testbench of the SPI master
// ============================================================================

`timescale 1ns/1ps

module tb_spi_master;

    logic clk_ctl = 0;
    logic reset_ctl = 1;

    always #10 clk_ctl = !clk_ctl;

    logic        request_valid = 0, request_ready, request_write = 0;
    logic [23:0] request_address = 0;
    logic [31:0] request_data = 0;
    logic        response_valid, response_error;
    logic [31:0] response_data;
    logic        spi_clock, spi_mosi, spi_miso;
    logic [2:0]  spi_select_n;

    spi_master dut (
        .clk_ctl, .reset_ctl,
        .request_valid, .request_ready, .request_write, .request_address, .request_data,
        .response_valid, .response_data, .response_error,
        .spi_clock, .spi_mosi, .spi_miso, .spi_select_n
    );

    // ------------------------------------------------------------------------
    // Device model, mode 0
    // ------------------------------------------------------------------------

    logic [31:0] device_in = 0;
    logic [15:0] device_out = 16'h3C5A;
    int          device_bits = 0;

    assign spi_miso = device_out[15];

    always @(negedge spi_select_n[1]) begin
        device_out  = 16'h3C5A;
        device_bits = 0;
    end

    always @(posedge spi_clock) begin
        device_in = {device_in[30:0], spi_mosi};
        device_bits++;
    end

    always @(negedge spi_clock)
        device_out = {device_out[14:0], 1'b0};

    // ------------------------------------------------------------------------
    // Bus access
    // ------------------------------------------------------------------------

    logic [31:0] value;
    logic        error;
    int          errors = 0;

    task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data);
        @(posedge clk_ctl);
        request_valid   <= 1;
        request_write   <= write;
        request_address <= address;
        request_data    <= data;
        do @(posedge clk_ctl); while (!request_ready);
        request_valid <= 0;
        do @(posedge clk_ctl); while (!response_valid);
        value = response_data;
        error = response_error;
    endtask

    initial begin
        #100 reset_ctl = 0;

        access(1, 24'h000200, 32'h0002_1001);
        if (error) begin errors++; $display("control write refused"); end
        access(1, 24'h000204, 32'hA5C3_0000);
        @(posedge clk_ctl);
        if (spi_select_n !== 3'b101) begin errors++; $display("select %b", spi_select_n); end
        access(1, 24'h000204, 32'h1234_0000);
        if (!error) begin errors++; $display("write while busy accepted"); end

        do access(0, 24'h00020C, 0); while (value[0]);
        access(0, 24'h000208, 0);
        $display("sent %h in %0d bits, received %h", device_in[15:0], device_bits, value);
        if (device_in[15:0] !== 16'hA5C3 || device_bits != 16) errors++;
        if (value !== 32'h0000_3C5A) errors++;
        if (spi_select_n !== 3'b111) begin errors++; $display("select left low"); end

        access(1, 24'h000200, 32'h0002_1003);
        if (!error) begin errors++; $display("fourth device accepted"); end
        access(0, 24'h000210, 0);
        if (!error) begin errors++; $display("unmapped read accepted"); end

        if (errors != 0) $fatal(1, "tb_spi_master FAILED with %0d errors", errors);
        $display("tb_spi_master PASSED");
        $finish;
    end

endmodule
