// ============================================================================
// spi_master.sv
// SPI master for the DACs and the ADC
// ============================================================================

module spi_master (
    input  logic        clk_ctl,
    input  logic        reset_ctl,

    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic [23:0] request_address,
    input  logic [31:0] request_data,
    output logic        response_valid,
    output logic [31:0] response_data,
    output logic        response_error,

    output logic        spi_clock,
    output logic        spi_mosi,
    input  logic        spi_miso,
    output logic [2:0]  spi_select_n
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    localparam logic [7:0] CONTROL  = 8'h00;
    localparam logic [7:0] TRANSMIT = 8'h04;
    localparam logic [7:0] RECEIVE  = 8'h08;
    localparam logic [7:0] STATUS   = 8'h0C;

    logic [1:0]  device;
    logic [5:0]  length;
    logic [7:0]  divider;
    logic [31:0] shift;
    logic [31:0] received;
    logic        busy;
    logic        start;
    logic        decoded;
    logic [7:0]  offset;

    assign request_ready = !response_valid;
    assign offset        = request_address[7:0];
    assign decoded       = request_address[23:8] == 16'h0002;

    always_ff @(posedge clk_ctl) begin
        start <= 1'b0;

        if (reset_ctl) begin
            response_valid <= 1'b0;
            response_data  <= '0;
            response_error <= 1'b0;
            device         <= '0;
            length         <= 6'd16;
            divider        <= 8'd4;
        end else begin
            response_valid <= request_valid && request_ready;
            response_data  <= '0;
            response_error <= 1'b0;

            if (request_valid && request_ready) begin
                case ({decoded, offset})
                    {1'b1, CONTROL}: begin
                        response_data <= {8'd0, divider, 2'd0, length, 6'd0, device};
                        if (request_write && busy) begin
                            response_error <= 1'b1;
                        end else if (request_write) begin
                            response_data  <= '0;
                            if (request_data[1:0] == 2'd3 || request_data[13:8] == '0
                                || request_data[13:8] > 6'd32) begin
                                response_error <= 1'b1;
                            end else begin
                                device  <= request_data[1:0];
                                length  <= request_data[13:8];
                                divider <= request_data[23:16];
                            end
                        end
                    end
                    {1'b1, TRANSMIT}: begin
                        if (!request_write || busy) begin
                            response_error <= 1'b1;
                        end else begin
                            start <= 1'b1;
                        end
                    end
                    {1'b1, RECEIVE}: begin
                        response_data  <= request_write ? '0 : received;
                        response_error <= request_write;
                    end
                    {1'b1, STATUS}: begin
                        response_data  <= request_write ? '0 : {31'd0, busy};
                        response_error <= request_write;
                    end
                    default: begin
                        response_error <= 1'b1;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shifter
    // ------------------------------------------------------------------------

    // Mode 0, MSB first. MISO is taken at the end of the high phase, so the
    // synchronizer delay comes out of the device's own half period.
    logic        miso_synced;
    logic [31:0] request_data_held;
    logic [7:0]  wait_count;
    logic [5:0]  bits_left;
    logic        clock_high;
    logic        closing;

    // Write data is left aligned, so a short transfer sends the top bits
    always_ff @(posedge clk_ctl) begin
        if (request_valid && request_ready)
            request_data_held <= request_data;
    end

    assign spi_mosi = shift[31];

    cdc_sync miso_sync (
        .clk (clk_ctl),
        .in  (spi_miso),
        .out (miso_synced)
    );

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl) begin
            busy         <= 1'b0;
            shift        <= '0;
            received     <= '0;
            wait_count   <= '0;
            bits_left    <= '0;
            clock_high   <= 1'b0;
            closing      <= 1'b0;
            spi_clock    <= 1'b0;
            spi_select_n <= 3'b111;
        end else if (start) begin
            busy         <= 1'b1;
            shift        <= request_data_held;
            received     <= '0;
            wait_count   <= divider;
            bits_left    <= length;
            clock_high   <= 1'b0;
            closing      <= 1'b0;
            spi_select_n <= ~(3'b001 << device);
        end else if (busy) begin
            if (wait_count != '0) begin
                wait_count <= wait_count - 1'b1;
            end else if (closing) begin
                busy         <= 1'b0;
                spi_select_n <= 3'b111;
            end else if (!clock_high) begin
                spi_clock  <= 1'b1;
                clock_high <= 1'b1;
                wait_count <= divider;
            end else begin
                spi_clock  <= 1'b0;
                clock_high <= 1'b0;
                wait_count <= divider;
                received   <= {received[30:0], miso_synced};
                shift      <= {shift[30:0], 1'b0};
                bits_left  <= bits_left - 1'b1;
                closing    <= bits_left == 6'd1;
            end
        end
    end

endmodule
