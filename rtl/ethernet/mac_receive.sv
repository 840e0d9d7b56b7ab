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
    input  logic        rx_cut,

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

    // The parser reads committed bytes only, never the byte being written.
    // Read data arrives two cycles after its address.
    logic [11:0] write_pointer;
    logic [11:0] commit_pointer;
    logic [11:0] release_pointer;
    logic        store;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  write_side_data;
    /* verilator lint_on UNUSEDSIGNAL */

    block_ram #(.WIDTH(8), .DEPTH_LOG2(12)) buffer (
        .clk_a        (clk_eth),
        .write_a      (store),
        .address_a    (write_pointer),
        .write_data_a (rx_data),
        .read_data_a  (write_side_data),
        .clk_b        (clk_eth),
        .write_b      (1'b0),
        .address_b    (read_address),
        .write_data_b (8'd0),
        .read_data_b  (read_data)
    );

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
    logic [10:0] head_total;

    assign frame_base = release_pointer;

    // The head descriptor passes two registers before the parser sees it,
    // and the frame is withdrawn for two cycles after each release so that
    // the parser never sees a length that belongs to the released frame
    logic [10:0] descriptor_head;
    logic [6:0]  descriptor_write_seen;
    logic        frame_done_seen;

    always_ff @(posedge clk_eth) begin
        if (reset_eth) begin
            descriptor_write      <= '0;
            descriptor_read       <= '0;
            descriptor_write_seen <= '0;
            release_pointer       <= '0;
            frame_available       <= 1'b0;
            frame_done_seen       <= 1'b0;
            descriptor_full       <= 1'b0;
        end else begin
            if (commit) begin
                descriptor[descriptor_write[5:0]] <= length;
                descriptor_write <= descriptor_write + 7'd1;
            end
            if (frame_done && frame_available) begin
                release_pointer <= release_pointer + 12'(head_total);
                descriptor_read <= descriptor_read + 7'd1;
            end
            descriptor_head       <= descriptor[descriptor_read[5:0]];
            head_total            <= descriptor_head;
            frame_length          <= descriptor_head - 11'd4;
            descriptor_write_seen <= descriptor_write;
            frame_done_seen       <= frame_done;
            frame_available       <= !frame_done && !frame_done_seen &&
                                     descriptor_write_seen != descriptor_read;
            descriptor_full       <= descriptor_write[5:0] == descriptor_read[5:0] &&
                                     descriptor_write[6] != descriptor_read[6];
        end
    end

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------

    logic [31:0] crc;
    logic        overflow;
    logic        full;
    logic [11:0] free_space;
    logic        broken;
    logic        ending;
    logic        judging;
    logic        runt;
    logic        oversize;
    logic        bad_fcs;
    logic        lost;
    logic        open;
    logic        abort;

    // Full is judged from free space measured two cycles earlier, so it
    // leaves room for the two bytes that may arrive meanwhile
    assign store = rx_valid && !full && !overflow;

    always_ff @(posedge clk_eth) begin
        if (reset_eth) begin
            write_pointer <= '0;
            crc           <= '1;
            length        <= '0;
            overflow      <= 1'b0;
            broken        <= 1'b0;
            ending        <= 1'b0;
            full          <= 1'b0;
            free_space    <= '1;
            open          <= 1'b0;
            abort         <= 1'b0;
        end else begin
            free_space <= release_pointer - write_pointer - 12'd1;
            full       <= free_space <= 12'd4;
            ending <= rx_valid && rx_last && !rx_abort;

            // Rewind one cycle after rx_abort, which keeps it off the CRC
            // path. A frame that has delivered its last byte keeps its
            // verdict, so the rewind waits for the verdict to pass, and a
            // last byte that arrives with rx_abort leaves the frame open.
            abort <= rx_abort && !ending && !judging;

            if (abort) begin
                write_pointer <= commit_pointer;
                crc           <= '1;
                length        <= '0;
                overflow      <= 1'b0;
                broken        <= 1'b0;
                open          <= 1'b0;
            end else if (rx_valid) begin
                open     <= !rx_last || rx_abort;
                crc      <= crc_byte(crc, rx_data);
                length   <= length == '1 ? length : length + 11'd1;
                overflow <= overflow || full;
                broken   <= broken || rx_error;
                if (store)
                    write_pointer <= write_pointer + 12'd1;
            end

            // Rewind for the next frame once the verdict is known
            if (judging) begin
                crc      <= '1;
                length   <= '0;
                overflow <= 1'b0;
                broken   <= 1'b0;
                if (!commit)
                    write_pointer <= commit_pointer;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    // Taken two cycles after the last byte. The next frame cannot start
    // sooner because of its preamble and the inter-frame gap.
    //
    // A frame cut by the receive reset is seen here from its bytes, from
    // the receive side, or from both, in any order within the reset, and is
    // counted once as dropped.
    logic cut;
    logic cut_counted;

    assign cut = (abort && open) || rx_cut;

    always_ff @(posedge clk_eth) begin
        count_good     <= 1'b0;
        count_fcs      <= 1'b0;
        count_runt     <= 1'b0;
        count_oversize <= 1'b0;
        count_dropped  <= 1'b0;
        if (reset_eth) begin
            judging        <= 1'b0;
            commit_pointer <= '0;
            cut_counted    <= 1'b0;
        end else begin
            judging  <= ending;
            lost     <= broken || overflow || descriptor_full;
            runt     <= length < 11'(FRAME_MIN);
            oversize <= length > 11'(FRAME_MAX);
            bad_fcs  <= crc != CRC_RESIDUE;
            if (judging) begin
                if (commit)
                    commit_pointer <= write_pointer;
                count_good     <= commit;
                count_dropped  <= lost;
                count_runt     <= !lost && runt;
                count_oversize <= !lost && !runt && oversize;
                count_fcs      <= !lost && !runt && !oversize && bad_fcs;
            end else if (cut && !cut_counted) begin
                count_dropped <= 1'b1;
                cut_counted   <= 1'b1;
            end
            if (!rx_abort && !abort && !rx_cut)
                cut_counted <= 1'b0;
        end
    end

    assign commit = judging && !lost && !runt && !oversize && !bad_fcs;

endmodule
