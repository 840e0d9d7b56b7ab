// ============================================================================
// rgmii_receive.sv
// RGMII receive pins, SFD search and elastic buffer
// ============================================================================

module rgmii_receive (
    input  logic       clk_eth_rx,
    input  logic       reset_eth_rx,
    input  logic       rgmii_rx_control,
    input  logic [3:0] rgmii_rx_data,

    input  logic       clk_eth,
    input  logic       reset_eth,
    output logic       rx_valid,
    output logic [7:0] rx_data,
    output logic       rx_last,
    output logic       rx_error,
    output logic       rx_abort,
    output logic       rx_cut
);

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic [4:0] rise;
    logic [4:0] fall;

    ddr_in #(.WIDTH(5), .CENTERED(1'b1)) pins (
        .clk  (clk_eth_rx),
        .pad  ({rgmii_rx_control, rgmii_rx_data}),
        .rise (rise),
        .fall (fall)
    );

    logic [7:0] pin_byte;
    logic       pin_valid;
    logic       pin_error;

    assign pin_byte  = {fall[3:0], rise[3:0]};
    assign pin_valid = rise[4];
    assign pin_error = rise[4] ^ fall[4];

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both sides of the elastic buffer are held while either is in reset, so
    // that a one-sided reset never leaves a stale pointer behind
    logic eth_reset_in_rx;
    logic rx_reset_in_eth;
    logic write_reset;
    logic read_reset;

    cdc_sync eth_reset_sync (
        .clk (clk_eth_rx),
        .in  (reset_eth),
        .out (eth_reset_in_rx)
    );

    cdc_sync rx_reset_sync (
        .clk (clk_eth),
        .in  (reset_eth_rx),
        .out (rx_reset_in_eth)
    );

    assign write_reset = reset_eth_rx || eth_reset_in_rx;
    assign read_reset  = reset_eth || rx_reset_in_eth;
    assign rx_abort    = rx_reset_in_eth;

    // ------------------------------------------------------------------------
    // Preamble strip
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {HUNT, PREAMBLE, DATA, ABORT} state_t;

    state_t     state;
    logic       held;
    logic [7:0] held_byte;
    logic       frame_error;
    logic       push;
    logic [9:0] push_data;
    logic       crowded;
    logic       lost;

    assign lost = push && crowded;

    always_ff @(posedge clk_eth_rx) begin
        push <= 1'b0;
        if (write_reset) begin
            state       <= HUNT;
            held        <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            case (state)
                HUNT: begin
                    if (pin_valid && pin_byte == 8'h55)
                        state <= PREAMBLE;
                    else if (pin_valid)
                        state <= ABORT;
                end

                PREAMBLE: begin
                    if (!pin_valid)
                        state <= HUNT;
                    else if (pin_byte == 8'hD5)
                        state <= DATA;
                    else if (pin_byte != 8'h55)
                        state <= ABORT;
                    held        <= 1'b0;
                    frame_error <= pin_error;
                end

                // Each byte is pushed one cycle late, so the last one can carry
                // the end flag once control falls
                DATA: begin
                    if (pin_valid) begin
                        held        <= 1'b1;
                        held_byte   <= pin_byte;
                        frame_error <= frame_error || pin_error || lost;
                        push        <= held;
                        push_data   <= {1'b0, 1'b0, held_byte};
                    end else begin
                        state     <= HUNT;
                        held      <= 1'b0;
                        push      <= held;
                        push_data <= {1'b1, frame_error || lost, held_byte};
                    end
                end

                ABORT: begin
                    if (!pin_valid)
                        state <= HUNT;
                end

                default: state <= HUNT;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame cut by the receive reset
    // ------------------------------------------------------------------------

    // Set when the reset finds a frame past its start delimiter and held
    // until the reset ends. Bytes of that frame may still sit in the elastic
    // buffer, which the reset empties, so clk_eth cannot tell from the bytes
    // alone that a frame had begun.
    logic cut;

    always_ff @(posedge clk_eth_rx) begin
        if (eth_reset_in_rx)
            cut <= 1'b0;
        else
            cut <= reset_eth_rx && (cut || state == DATA);
    end

    cdc_sync cut_sync (
        .clk (clk_eth),
        .in  (cut),
        .out (rx_cut)
    );

    // ------------------------------------------------------------------------
    // Elastic buffer
    // ------------------------------------------------------------------------

    // The reader drains a byte every clk_eth cycle and the writer fills only
    // inside frames, so occupancy stays near the synchronizer delay. Writes
    // therefore skip the full test; a crowded buffer marks the frame bad.
    logic [9:0] elastic [16];
    logic [4:0] write_binary;
    logic [4:0] write_gray;
    logic [4:0] read_binary;
    logic [4:0] read_gray;
    logic [4:0] read_gray_in_rx;
    logic [4:0] write_gray_in_eth;
    logic [4:0] read_binary_in_rx;

    always_ff @(posedge clk_eth_rx) begin
        if (push)
            elastic[write_binary[3:0]] <= push_data;
    end

    always_ff @(posedge clk_eth_rx) begin
        if (write_reset) begin
            write_binary <= '0;
            write_gray   <= '0;
            crowded      <= 1'b0;
        end else begin
            write_binary <= write_binary + 5'(push);
            write_gray   <= (write_binary + 5'(push)) ^ ((write_binary + 5'(push)) >> 1);
            crowded      <= write_binary - read_binary_in_rx >= 5'd12;
        end
    end

    cdc_sync #(.WIDTH(5)) read_pointer_sync (
        .clk (clk_eth_rx),
        .in  (read_gray),
        .out (read_gray_in_rx)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 5; bit_index++)
            read_binary_in_rx[bit_index] = ^(read_gray_in_rx >> bit_index);
    end

    cdc_sync #(.WIDTH(5)) write_pointer_sync (
        .clk (clk_eth),
        .in  (write_gray),
        .out (write_gray_in_eth)
    );

    always_ff @(posedge clk_eth) begin
        rx_valid <= 1'b0;
        if (read_reset) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_gray != write_gray_in_eth) begin
            rx_valid    <= 1'b1;
            {rx_last, rx_error, rx_data} <= elastic[read_binary[3:0]];
            read_binary <= read_binary + 5'd1;
            read_gray   <= (read_binary + 5'd1) ^ ((read_binary + 5'd1) >> 1);
        end
    end

endmodule
