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
    output logic       rx_abort
);

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic [4:0] rise;
    logic [4:0] fall;

    ddr_in #(.WIDTH(5)) pins (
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
    logic       push_ready;
    logic       lost;

    // A byte refused by a full buffer marks the frame bad
    assign lost = push && !push_ready;

    always_ff @(posedge clk_eth_rx) begin
        push <= 1'b0;
        if (write_reset) begin
            state       <= HUNT;
            held        <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            case (state)
                HUNT: begin
                    if (pin_valid)
                        state <= pin_byte == 8'h55 ? PREAMBLE : ABORT;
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
    // Elastic buffer
    // ------------------------------------------------------------------------

    logic [9:0] pop_data;

    cdc_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) elastic (
        .write_clk   (clk_eth_rx),
        .write_reset (write_reset),
        .write_valid (push),
        .write_ready (push_ready),
        .write_data  (push_data),
        .read_clk    (clk_eth),
        .read_reset  (read_reset),
        .read_valid  (rx_valid),
        .read_ready  (1'b1),
        .read_data   (pop_data)
    );

    assign rx_last  = pop_data[9];
    assign rx_error = pop_data[8];
    assign rx_data  = pop_data[7:0];

endmodule
