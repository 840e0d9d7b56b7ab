// ============================================================================
// tb_control.sv
// Unit testbench of the register bus, events and bank state
// ============================================================================

`timescale 1ps / 1ps

module tb_control;

    localparam int TABLE_DRAIN = 32;
    localparam int PULSE_DRAIN = 3200;

    // Register addresses
    localparam logic [23:0] EVENT_TIME_LOW  = 24'h002000;
    localparam logic [23:0] EVENT_TIME_HIGH = 24'h002004;
    localparam logic [23:0] EVENT_CONTROL   = 24'h002008;
    localparam logic [23:0] LOG_STATUS      = 24'h002010;
    localparam logic [23:0] LOG_COUNT_LOW   = 24'h002014;
    localparam logic [23:0] LOG_COUNT_HIGH  = 24'h002018;
    localparam logic [23:0] LOG_ADDRESS     = 24'h00201C;
    localparam logic [23:0] LOG_DATA        = 24'h002020;
    localparam logic [23:0] EVENT_FLUSH     = 24'h00200C;
    localparam logic [23:0] LOG_LOST        = 24'h002024;
    localparam logic [23:0] SLOT_COUNT_LOW  = 24'h002028;
    localparam logic [23:0] SLOT_COUNT_HIGH = 24'h00202C;
    localparam logic [23:0] CORE_BLOCK      = 24'h050000;
    localparam logic [23:0] SAMPLE_EPOCH    = 24'h002030;
    localparam logic [23:0] OBSERVATION     = 24'h002034;
    localparam logic [23:0] PATH0           = 24'h010000;
    localparam logic [23:0] PATH1           = 24'h020000;
    localparam logic [23:0] TABLE_CONTROL   = 24'h000880;
    localparam logic [23:0] TABLE_STATUS    = 24'h000884;
    localparam logic [23:0] TABLE_FREEZE    = 24'h000890;
    localparam logic [23:0] PULSE_CONTROL   = 24'h000480;
    localparam logic [23:0] PULSE_STATUS    = 24'h000484;
    localparam logic [23:0] TABLE_WINDOW    = 24'h008000;
    localparam logic [23:0] PULSE_WINDOW    = 24'h004000;

    // Bank status bits
    localparam int ACTIVE    = 0;
    localparam int GOOD      = 1;
    localparam int CONFIRMED = 2;
    localparam int PENDING   = 3;
    localparam int MARKING   = 4;
    localparam int WRITABLE  = 5;
    localparam int RELOADING = 7;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_ctl = 1'b0;
    logic clk_sample = 1'b0;
    logic reset_ctl_request = 1'b1;
    logic reset_sample_request = 1'b1;
    logic reset_ctl;
    logic reset_sample;
    // clk_sample runs 160 ppm fast, so its edges walk through every phase of
    // clk_ctl in about 125 us
    localparam int SAMPLE_HALF_PERIOD = 6249;

    int   sample_half_period = SAMPLE_HALF_PERIOD;

    always #10000 clk_ctl = !clk_ctl;
    /* verilator lint_off ZERODLY */
    always #(sample_half_period) clk_sample = !clk_sample;
    /* verilator lint_on ZERODLY */

    reset_sync ctl_reset (.clk(clk_ctl), .reset_in(reset_ctl_request), .reset_out(reset_ctl));
    reset_sync sample_reset (.clk(clk_sample), .reset_in(reset_sample_request), .reset_out(reset_sample));

    // ------------------------------------------------------------------------
    // Timebase stand-in
    // ------------------------------------------------------------------------

    logic        sample_strobe;
    logic [47:0] sample_count;
    logic        slot_boundary = 1'b0;
    logic [47:0] sample_count_start = '0;

    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            sample_strobe <= 1'b1;
            sample_count  <= sample_count_start;
        end else begin
            sample_strobe <= !sample_strobe;
            if (sample_strobe)
                sample_count <= sample_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [1:0]        master_request_valid = '0;
    logic [1:0]        master_request_ready;
    logic [1:0]        master_request_write = '0;
    logic [1:0][23:0]  master_request_address = '0;
    logic [1:0][31:0]  master_request_data = '0;
    logic [1:0]        master_response_valid;
    logic [31:0]       master_response_data;
    logic              master_response_error;

    logic [4:0]        block_request_valid;
    logic [4:0]        block_request_ready;
    logic              block_request_write;
    logic [23:0]       block_request_address;
    logic [31:0]       block_request_data;
    logic [4:0]        block_response_valid;
    logic [4:0][31:0]  block_response_data;
    logic [4:0]        block_response_error;
    logic [4:0]        block_available = 5'b10111;
    /* verilator lint_off UNUSEDSIGNAL */
    logic              block_request_master;
    logic              guard_refused;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]        guard = '0;

    logic [1:0]        fifo_request_valid;
    logic [1:0]        fifo_request_ready;
    logic [1:0]        fifo_request_write;
    logic [1:0][23:0]  fifo_request_address;
    logic [1:0][31:0]  fifo_request_data;
    logic [1:0]        fifo_response_valid;
    logic [1:0][31:0]  fifo_response_data;
    logic [1:0]        fifo_response_error;

    logic              observation_valid = 1'b1;
    logic              slip = 1'b0;
    logic [15:0]       sample_epoch;
    logic              bank_ready;

    logic [1:0]        table_write;
    logic [1:0]        table_bank;
    logic [1:0][1:0]   table_tap;
    logic [1:0][7:0]   table_entry;
    logic [1:0][17:0]  table_i;
    logic [1:0][17:0]  table_q;
    logic [1:0]        table_read;
    logic [1:0][17:0]  table_read_i;
    logic [1:0][17:0]  table_read_q;

    logic [1:0]        pulse_write;
    logic [1:0]        pulse_bank;
    logic [1:0][9:0]   pulse_index;
    logic [1:0][17:0]  pulse_i;
    logic [1:0][17:0]  pulse_q;

    logic [1:0]        table_bank_select;
    logic [1:0]        pulse_bank_select;
    logic              shadow_write;
    logic [2:0]        shadow_kind;
    logic              shadow_path;
    logic [23:0]       shadow_address;
    logic [31:0]       shadow_data;
    logic              shadow_next_write;
    logic [2:0]        shadow_next_kind;
    logic              shadow_next_path;
    logic [23:0]       shadow_next_address;
    logic [31:0]       shadow_next_data;
    logic              shadow_read;
    logic [23:0]       shadow_read_address;
    logic [31:0]       shadow_read_data;
    logic              record_valid;
    logic [108:0]      record;

    control #(
        .TAPS               (4),
        .TABLE_DRAIN_CYCLES (TABLE_DRAIN),
        .PULSE_DRAIN_CYCLES (PULSE_DRAIN),
        .BLOCKS             (5)
    ) dut (.*);

    // ------------------------------------------------------------------------
    // Stand-ins for the blocks outside the unit
    // ------------------------------------------------------------------------

    // Blocks 0 to 3 answer in the next cycle with their own index. Block 4,
    // the core control block, keeps the words written to it.
    logic [4:0]  block_pending = '0;
    logic [31:0] core_words [8];
    logic [2:0]  core_word;

    initial
        for (int w = 0; w < 8; w++)
            core_words[w] = 32'hC0DE0000 | w;

    assign block_request_ready = block_request_valid;

    always_ff @(posedge clk_ctl) begin
        block_pending        <= block_request_valid;
        block_response_valid <= block_pending;
        for (int b = 0; b < 4; b++)
            block_response_data[b] <= 32'hB10C0000 | b;
        block_response_data[4] <= block_request_write ? 32'd0 : core_words[core_word];
        block_response_error   <= '0;
        if (block_request_valid[4]) begin
            core_word <= block_request_address[4:2];
            if (block_request_write)
                core_words[block_request_address[4:2]] <= block_request_data;
        end
    end

    assign fifo_request_ready = fifo_request_valid;

    always_ff @(posedge clk_ctl) begin
        fifo_response_valid <= fifo_request_valid;
        for (int p = 0; p < 2; p++)
            fifo_response_data[p] <= 32'hF1F00000 | p;
        fifo_response_error <= '0;
    end

    // Sample-domain register reads return a pattern of the address
    always_ff @(posedge clk_sample)
        if (shadow_read)
            shadow_read_data <= {8'h5A, shadow_read_address};

    // ------------------------------------------------------------------------
    // Gain table and pulse RAM models with ownership checks
    // ------------------------------------------------------------------------

    logic [17:0] table_ram_i [2][2][4][256];
    logic [17:0] table_ram_q [2][2][4][256];
    logic [1:0][1:0][17:0] read_stage_i;
    logic [1:0][1:0][17:0] read_stage_q;
    int          table_writes [2][2];
    int          pulse_writes [2][2];
    int          ownership_errors = 0;

    // Last time each bank stopped being selected, in clk_sample cycles
    longint      sample_cycle = 0;
    longint      table_released [2][2];
    longint      pulse_released [2][2];
    logic [1:0]  table_select_previous;
    logic [1:0]  pulse_select_previous;

    initial begin
        for (int p = 0; p < 2; p++)
            for (int b = 0; b < 2; b++) begin
                table_writes[p][b]   = 0;
                pulse_writes[p][b]   = 0;
                table_released[p][b] = -1000000;
                pulse_released[p][b] = -1000000;
            end
    end

    always_ff @(posedge clk_sample) begin
        sample_cycle          <= sample_cycle + 1;
        table_select_previous <= table_bank_select;
        pulse_select_previous <= pulse_bank_select;
        for (int p = 0; p < 2; p++) begin
            if (table_select_previous[p] != table_bank_select[p])
                table_released[p][table_select_previous[p]] <= sample_cycle;
            if (pulse_select_previous[p] != pulse_bank_select[p])
                pulse_released[p][pulse_select_previous[p]] <= sample_cycle;
        end
    end

    function automatic logic table_in_use(input int p, input int b);
        return table_bank_select[p] == b[0]
               || sample_cycle - table_released[p][b] <= TABLE_DRAIN;
    endfunction

    function automatic logic pulse_in_use(input int p, input int b);
        return pulse_bank_select[p] == b[0]
               || sample_cycle - pulse_released[p][b] <= PULSE_DRAIN;
    endfunction

    always_ff @(posedge clk_ctl) begin
        for (int p = 0; p < 2; p++) begin
            if (table_write[p]) begin
                if (table_in_use(p, int'(table_bank[p]))) begin
                    ownership_errors++;
                    $display("ERROR table write to bank %0d of path %0d while in use", table_bank[p], p);
                end
                table_ram_i[p][table_bank[p]][table_tap[p]][table_entry[p]] <= table_i[p];
                table_ram_q[p][table_bank[p]][table_tap[p]][table_entry[p]] <= table_q[p];
                table_writes[p][table_bank[p]]++;
            end
            if (pulse_write[p]) begin
                if (pulse_in_use(p, int'(pulse_bank[p]))) begin
                    ownership_errors++;
                    $display("ERROR pulse write to bank %0d of path %0d while in use", pulse_bank[p], p);
                end
                pulse_writes[p][pulse_bank[p]]++;
            end
            read_stage_i[p][0] <= table_ram_i[p][table_bank[p]][table_tap[p]][table_entry[p]];
            read_stage_q[p][0] <= table_ram_q[p][table_bank[p]][table_tap[p]][table_entry[p]];
            read_stage_i[p][1] <= read_stage_i[p][0];
            read_stage_q[p][1] <= read_stage_q[p][0];
        end
    end

    for (genvar p = 0; p < 2; p++) begin : read_back
        assign table_read_i[p] = read_stage_i[p][1];
        assign table_read_q[p] = read_stage_q[p][1];
    end

    // ------------------------------------------------------------------------
    // Protocol monitors
    // ------------------------------------------------------------------------

    // The command seen in clk_sample never changes while a swap is scheduled
    // or draining, which the Murphi model states as an unexpected message.
    int protocol_errors = 0;

    for (genvar p = 0; p < 2; p++) begin : monitor_path
        for (genvar k = 0; k < 2; k++) begin : monitor_kind
            logic want_previous;
            always_ff @(posedge clk_sample) begin
                want_previous <= dut.path[p].kind[k].sample_side.want_select_synced;
                if (!reset_sample && dut.path[p].kind[k].sample_side.state != 0
                        && want_previous != dut.path[p].kind[k].sample_side.want_select_synced) begin
                    protocol_errors++;
                    $display("ERROR command changed during a swap, path %0d kind %0d", p, k);
                end
            end
        end
    end

    // bank_ready may fall only with reset_ctl or a sample reset, one cycle
    // after it through the per-pair register, so a window of four cycles is
    // allowed.
    int         bank_ready_drops   = 0;
    int         ready_with_pending = 0;
    logic       bank_ready_previous = 1'b0;
    logic [3:0] reset_recent        = '1;

    always_ff @(posedge clk_ctl) begin
        bank_ready_previous <= bank_ready;
        reset_recent        <= {reset_recent[2:0], reset_ctl || dut.sample_in_reset};
        if (bank_ready_previous && !bank_ready && reset_recent == '0) begin
            bank_ready_drops++;
            $display("ERROR bank_ready fell outside a reset at %0t", $time);
        end
        if (bank_ready && (|dut.path[0].registers.swap_pending || |dut.path[1].registers.swap_pending
                           || |dut.path[0].registers.mark_pending || |dut.path[1].registers.mark_pending))
            ready_with_pending++;
    end

    // ------------------------------------------------------------------------
    // Event monitor
    // ------------------------------------------------------------------------

    // Count of the strobe at which each staged write was applied
    logic [47:0] strobe_count_previous;
    logic [47:0] applied_count [$];
    logic [23:0] applied_address [$];
    logic [2:0]  applied_kind [$];
    logic [108:0] records [$];

    // The copies beside the units register the write one cycle ahead, so it
    // must reach them exactly as the shadow registers of the unit have it
    logic        next_write_seen = 1'b0;
    logic [59:0] next_fields_seen;
    int          next_mismatches = 0;

    always_ff @(posedge clk_sample) begin
        next_write_seen <= shadow_next_write && !reset_sample;
        if (shadow_next_write)
            next_fields_seen <= {shadow_next_kind, shadow_next_path, shadow_next_address, shadow_next_data};
        if (!reset_sample && (shadow_write != next_write_seen
                || shadow_write && {shadow_kind, shadow_path, shadow_address, shadow_data} != next_fields_seen))
            next_mismatches <= next_mismatches + 1;
    end

    always_ff @(posedge clk_sample) begin
        if (sample_strobe)
            strobe_count_previous <= sample_count;
        if (shadow_write) begin
            applied_count.push_back(strobe_count_previous);
            applied_address.push_back(shadow_address);
            applied_kind.push_back(shadow_kind);
        end
        if (record_valid)
            records.push_back(record);
    end

    task automatic clear_applied();
        applied_count.delete();
        applied_address.delete();
        applied_kind.delete();
    endtask

    // ------------------------------------------------------------------------
    // First strobe that sees a staged value or a new bank
    // ------------------------------------------------------------------------

    // A stand-in for the path 1 threshold register, loaded like the unit's
    // own shadow, and the values seen at the strobes of counts S and S + 1
    logic [31:0] threshold_shadow = '0;
    logic [47:0] watch_count = '1;
    logic [31:0] threshold_at_watch;
    logic [31:0] threshold_after_watch;
    logic        pulse_bank_at_watch;
    logic        pulse_bank_after_watch;

    always_ff @(posedge clk_sample) begin
        if (shadow_write && shadow_address == 24'h020400)
            threshold_shadow <= shadow_data;
        if (sample_strobe && sample_count == watch_count) begin
            threshold_at_watch  <= threshold_shadow;
            pulse_bank_at_watch <= pulse_bank_select[0];
        end
        if (sample_strobe && sample_count == watch_count + 1) begin
            threshold_after_watch  <= threshold_shadow;
            pulse_bank_after_watch <= pulse_bank_select[0];
        end
    end

    // Last pulse tap written on each path
    logic [1:0][17:0] pulse_written_i;
    logic [1:0][17:0] pulse_written_q;

    always_ff @(posedge clk_ctl)
        for (int p = 0; p < 2; p++)
            if (pulse_write[p]) begin
                pulse_written_i[p] <= pulse_i[p];
                pulse_written_q[p] <= pulse_q[p];
            end

    // One slot boundary in a strobe cycle, returning its count
    task automatic slot_boundary_pulse(output logic [47:0] count);
        do begin
            @(posedge clk_sample);
            #1;
        end while (!sample_strobe);
        slot_boundary = 1'b1;
        count         = sample_count;
        @(posedge clk_sample);
        #1 slot_boundary = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Bus master tasks
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input logic condition, input string name);
        if (condition) begin
            passed++;
            $display("ok   %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    // Handshakes are sampled by registers at the clock edge and read 1 ps
    // later, to stay clear of the order of events within the edge.
    logic [1:0]  taken;
    logic [1:0]  answered;
    logic [31:0] answer_data;
    logic        answer_error;

    always_ff @(posedge clk_ctl) begin
        taken        <= master_request_valid & master_request_ready;
        answered     <= master_response_valid;
        answer_data  <= master_response_data;
        answer_error <= master_response_error;
    end

    task automatic access(input int master, input logic write, input logic [23:0] address,
                          input logic [31:0] data, output logic [31:0] result,
                          output logic error);
        access_from(master, write, address, data, 1'b0, result, error);
    endtask

    // Offered in the current cycle when immediate, else from the next edge
    task automatic access_from(input int master, input logic write, input logic [23:0] address,
                               input logic [31:0] data, input logic immediate,
                               output logic [31:0] result, output logic error);
        int waited = 0;
        if (!immediate)
            @(posedge clk_ctl);
        #1;
        master_request_valid[master]   = 1'b1;
        master_request_write[master]   = write;
        master_request_address[master] = address;
        master_request_data[master]    = data;
        do begin
            @(posedge clk_ctl);
            #1;
        end while (!taken[master]);
        master_request_valid[master] = 1'b0;
        do begin
            @(posedge clk_ctl);
            #1;
            waited++;
            if (waited > 5000) begin
                $display("FAIL no response from 0x%06h", address);
                $finish;
            end
        end while (!answered[master]);
        result = answer_data;
        error  = answer_error;
    endtask

    task automatic write(input logic [23:0] address, input logic [31:0] data, output logic error);
        logic [31:0] ignored;
        access(0, 1'b1, address, data, ignored, error);
    endtask

    task automatic read(input logic [23:0] address, output logic [31:0] data, output logic error);
        access(0, 1'b0, address, 32'd0, data, error);
    endtask

    task automatic status(input logic [23:0] address, output logic [31:0] data);
        logic error;
        read(address, data, error);
    endtask

    // Poll a bank status until the swap and mark have settled
    task automatic settle(input logic [23:0] address);
        logic [31:0] value;
        int          polls = 0;
        do begin
            status(address, value);
            polls++;
        end while ((value[PENDING] || value[MARKING] || value[RELOADING]) && polls < 2000);
    endtask

    task automatic ctl_cycles(input int count);
        repeat (count) @(posedge clk_ctl);
    endtask

    task automatic sample_cycles(input int count);
        repeat (count) @(posedge clk_sample);
    endtask

    task automatic reset_ctl_alone(input int cycles);
        reset_ctl_request = 1'b1;
        ctl_cycles(cycles);
        reset_ctl_request = 1'b0;
        @(negedge reset_ctl);
    endtask

    task automatic reset_sample_alone(input int cycles);
        reset_sample_request = 1'b1;
        sample_cycles(cycles);
        reset_sample_request = 1'b0;
        @(negedge reset_sample);
    endtask

    // Fill a few entries of the inactive table bank of one path
    task automatic fill_table(input logic [23:0] path, input int entries, input int seed,
                              output int refused);
        logic error;
        refused = 0;
        for (int e = 0; e < entries; e++) begin
            write(path | TABLE_WINDOW | 24'(e * 8), 32'(seed + e), error);
            refused += int'(error);
            write(path | TABLE_WINDOW | 24'(e * 8 + 4), 32'(seed - e), error);
            refused += int'(error);
        end
    endtask

    // Pop every record in the log
    task automatic drain_log(output int count);
        logic [31:0] value;
        logic        error;
        count = 0;
        forever begin
            status(LOG_STATUS, value);
            if (!value[0])
                break;
            read(LOG_DATA, value, error);
            count++;
        end
    endtask

    `include "cases.svh"

endmodule
