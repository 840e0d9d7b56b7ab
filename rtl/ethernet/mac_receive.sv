// ============================================================================
// mac_receive.sv
// Receive MAC with FCS check and commit buffer
// ============================================================================

module mac_receive
    import ethernet_pkg::*;
(
    input  logic        clk_eth,
    input  logic        reset_eth,

    input  logic        rx_valid,
    input  logic [7:0]  rx_data,
    input  logic        rx_last,
    input  logic        rx_error,
    input  logic        rx_abort,

    output logic        frame_available,
    output logic [10:0] frame_length,
    output logic [11:0] frame_base,
    input  logic [11:0] read_address,
    output logic [7:0]  read_data,
    input  logic        frame_done,

    output logic        count_good,
    output logic        count_fcs,
    output logic        count_runt,
    output logic        count_oversize,
    output logic        count_dropped
);

    // ------------------------------------------------------------------------
    // Frame buffer
    // ------------------------------------------------------------------------

    logic [7:0]  buffer [4096];
    logic [11:0] write_pointer;
    logic [11:0] commit_pointer;
    logic [11:0] release_pointer;
    logic        store;

    always_ff @(posedge clk_eth) begin
        if (store)
            buffer[write_pointer] <= rx_data;
        read_data <= buffer[read_address];
    end

    // ------------------------------------------------------------------------
    // Descriptors of committed frames
    // ------------------------------------------------------------------------

    // Enough descriptors for a buffer full of minimum frames
    logic [10:0] descriptor [64];
    logic [6:0]  descriptor_write;
    logic [6:0]  descriptor_read;
    logic        descriptor_full;
    logic        commit;
    logic [10:0] length;

    assign descriptor_full = descriptor_write == {~descriptor_read[6], descriptor_read[5:0]};
    assign frame_available = descriptor_write != descriptor_read;
    assign frame_length    = descriptor[descriptor_read[5:0]] - 11'd4;
    assign frame_base      = release_pointer;

    always_ff @(posedge clk_eth) begin
        if (reset_eth) begin
            descriptor_write <= '0;
            descriptor_read  <= '0;
            release_pointer  <= '0;
        end else begin
            if (commit) begin
                descriptor[descriptor_write[5:0]] <= length + 11'd1;
                descriptor_write <= descriptor_write + 7'd1;
            end
            if (frame_done && frame_available) begin
                release_pointer <= release_pointer + 12'(descriptor[descriptor_read[5:0]]);
                descriptor_read <= descriptor_read + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Receive and check
    // ------------------------------------------------------------------------

    logic [31:0] crc;
    logic [31:0] crc_next;
    logic        overflow;
    logic        full;
    logic        runt;
    logic        oversize;
    logic        bad_fcs;
    logic        lost;

    assign crc_next = crc_byte(crc, rx_data);
    assign full     = write_pointer + 12'd1 == release_pointer;
    assign store    = rx_valid && !full && !overflow;

    // Judged on the last byte, with the length counted before it
    assign runt     = length < 11'(FRAME_MIN - 1);
    assign oversize = length > 11'(FRAME_MAX - 1);
    assign bad_fcs  = crc_next != CRC_RESIDUE;
    assign lost     = rx_error || overflow || full || descriptor_full;
    assign commit   = rx_valid && rx_last && !lost && !runt && !oversize && !bad_fcs;

    always_ff @(posedge clk_eth) begin
        count_good     <= 1'b0;
        count_fcs      <= 1'b0;
        count_runt     <= 1'b0;
        count_oversize <= 1'b0;
        count_dropped  <= 1'b0;
        if (reset_eth) begin
            write_pointer  <= '0;
            commit_pointer <= '0;
            crc            <= '1;
            length         <= '0;
            overflow       <= 1'b0;
        end else if (rx_abort) begin
            write_pointer  <= commit_pointer;
            crc            <= '1;
            length         <= '0;
            overflow       <= 1'b0;
            count_dropped  <= length != '0;
        end else if (rx_valid) begin
            if (rx_last) begin
                crc      <= '1;
                length   <= '0;
                overflow <= 1'b0;
                if (commit) begin
                    write_pointer  <= write_pointer + 12'd1;
                    commit_pointer <= write_pointer + 12'd1;
                end else begin
                    write_pointer  <= commit_pointer;
                end
                count_good     <= commit;
                count_dropped  <= lost;
                count_runt     <= !lost && runt;
                count_oversize <= !lost && !runt && oversize;
                count_fcs      <= !lost && !runt && !oversize && bad_fcs;
            end else begin
                crc      <= crc_next;
                length   <= length == '1 ? length : length + 11'd1;
                overflow <= overflow || full;
                if (store)
                    write_pointer <= write_pointer + 12'd1;
            end
        end
    end

endmodule
