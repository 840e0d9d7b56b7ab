// ============================================================================
// cases.svh
// Test cases of the control unit testbench
// ============================================================================

    logic [31:0] value;
    logic [31:0] other;
    logic        error;
    logic        other_error;
    int          refused;
    int          count;
    logic [47:0] target;
    logic [15:0] epoch_before;
    logic [1:0]  live_before;

    initial begin
        #100000;
        reset_ctl_request    = 1'b0;
        reset_sample_request = 1'b0;
        @(negedge reset_sample);
        ctl_cycles(10);

        // --------------------------------------------------------------------
        // Arbiter and decoder
        // --------------------------------------------------------------------

        // Both masters write one shared register in the same cycle, then read it
        fork
            access(0, 1'b1, PATH0 | TABLE_FREEZE, 32'd1, value, error);
            access(1, 1'b1, PATH0 | TABLE_FREEZE, 32'd0, other, other_error);
        join
        read(PATH0 | TABLE_FREEZE, value, error);
        check(value == 32'd0, "contention: second master of the pair lands last");

        fork
            access(0, 1'b1, PATH0 | TABLE_FREEZE, 32'd1, value, error);
            access(1, 1'b1, PATH0 | TABLE_FREEZE, 32'd0, other, other_error);
        join
        read(PATH0 | TABLE_FREEZE, value, error);
        check(value == 32'd1, "contention: round robin alternates the first master");
        write(PATH0 | TABLE_FREEZE, 32'd0, error);

        fork
            begin
                access(0, 1'b1, PATH0 | TABLE_FREEZE, 32'd1, value, error);
                access(0, 1'b0, PATH0 | TABLE_FREEZE, 32'h0, value, error);
            end
            begin
                access(1, 1'b1, EVENT_TIME_HIGH, 32'h55, other, other_error);
                access(1, 1'b0, EVENT_TIME_HIGH, 32'h0, other, other_error);
            end
        join
        check(value == 32'd1 && other == 32'h55, "contention: each master reads its own write");
        write(PATH0 | TABLE_FREEZE, 32'd0, error);

        access(1, 1'b0, 24'h000204, 32'd0, value, error);
        check(!error && value == 32'hB10C0002, "decode: SPI block served through its port");
        access(0, 1'b0, PATH1 | 24'h000104, 32'd0, value, error);
        check(!error && value == 32'hF1F00001, "decode: carrier FIFO status forwarded");

        // --------------------------------------------------------------------
        // Error responses
        // --------------------------------------------------------------------

        read(24'h060000, value, error);
        check(error && value == 0, "error: address outside every block");
        read(24'h0020FC, value, error);
        check(error && value == 0, "error: unmapped address inside the events block");
        access(0, 1'b0, 24'h002002, 32'd0, value, error);
        check(error, "error: misaligned address");
        read(24'h001000, value, error);
        check(error && value == 0, "error: Ethernet block in reset answers at once");
        // The banks loaded during reset are recorded at count 0
        count = 0;
        for (int r = 0; r < 4; r++) begin
            status(LOG_COUNT_LOW, value);
            status(LOG_COUNT_HIGH, other);
            if (value == 0 && (other[18:16] == 3'd2 || other[18:16] == 3'd3))
                count++;
            read(LOG_DATA, value, error);
        end
        check(count == 4, "event: banks loaded during reset recorded at count 0");
        read(LOG_DATA, value, error);
        check(error, "error: log read when empty");
        write(PATH0 | 24'h000C00, 32'd1, error);
        check(error, "error: unmapped address inside a path block");
        write(PATH0 | 24'h000820, 32'd1, error);
        check(error, "error: no predistorter register at 0x0820");
        write(PATH0 | 24'h00000C, 32'd1, error);
        check(error, "error: fourth word of a carrier is unmapped");
        write(PATH1 | 24'h00040C, 32'd1, error);
        check(error, "error: write to a read-only peak-cancellation register");
        write(PATH0 | TABLE_CONTROL, 32'd3, error);
        check(error, "error: swap and confirm in one write");

        // --------------------------------------------------------------------
        // Events at stated and recorded counts
        // --------------------------------------------------------------------

        drain_log(count);
        clear_applied();

        target = sample_count + 400;
        write(EVENT_TIME_LOW, target[31:0], error);
        write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
        write(EVENT_CONTROL, 32'd0, error);
        write(24'h030020, 32'hD0D0_0001, error);
        check(!error, "event: staged write accepted");
        sample_cycles(1000);
        check(applied_count.size() == 1 && applied_count[0] == target
              && applied_address[0] == 24'h030020,
              "event: register write applied at the stated count");
        status(LOG_COUNT_LOW, value);
        status(LOG_COUNT_HIGH, other);
        check(value == target[31:0] && other[18:16] == 3'd5 && !other[19],
              "event: log records the stated count, kind and no lateness");
        status(LOG_ADDRESS, value);
        read(LOG_DATA, other, error);
        check(value == 32'h030020 && other == 32'hD0D0_0001, "event: log records address and data");

        // A count already past is applied at the first strobe and marked late
        target = sample_count - 50;
        write(EVENT_TIME_LOW, target[31:0], error);
        write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
        write(PATH1 | 24'h000400, 32'hC0C0_0002, error);
        sample_cycles(100);
        status(LOG_COUNT_LOW, value);
        status(LOG_COUNT_HIGH, other);
        check(applied_count.size() == 2 && applied_count[1] == {other[15:0], value}
              && applied_count[1] > target && other[19] && other[20],
              "event: past count applied at once, recorded with its count and marked late");
        read(LOG_DATA, value, error);

        // As soon as possible, with the count chosen and recorded
        write(EVENT_CONTROL, 32'd1, error);
        write(24'h030010, 32'h0B5E_0003, error);
        sample_cycles(100);
        status(LOG_COUNT_LOW, value);
        status(LOG_COUNT_HIGH, other);
        check(applied_count.size() == 3 && applied_count[2] == {other[15:0], value}
              && !other[19], "event: as soon as possible, applied count recorded");
        read(LOG_DATA, value, error);

        // A carrier settings write is applied at its count, like any other
        target = sample_count + 300;
        write(EVENT_TIME_LOW, target[31:0], error);
        write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
        write(EVENT_CONTROL, 32'd0, error);
        write(PATH0 | 24'h000010, 32'h0000_CA11, error);
        sample_cycles(800);
        check(applied_count.size() == 4 && applied_count[3] == target && applied_kind[3] == 3'd1,
              "event: carrier settings write applied at its count with its own kind");
        write(EVENT_CONTROL, 32'd1, error);

        write(24'h040000, 32'd1, error);
        sample_cycles(100);
        check(applied_kind.size() == 5 && applied_kind[4] == 3'd4, "event: capture start kind");
        status(LOG_COUNT_HIGH, value);
        drain_log(count);
        check(count == 2 && value[18:16] == 3'd1, "event: log holds one record per applied event");

        read(24'h030044, value, error);
        check(!error && value == 32'h5A030044, "shadow read returns the sample-domain value");

        // --------------------------------------------------------------------
        // Write refusal and swaps
        // --------------------------------------------------------------------

        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == 0 && value[GOOD] == 0 && value[WRITABLE],
              "bank: configuration starts on bank 0, confirmed");

        fill_table(PATH0, 4, 100, refused);
        check(refused == 0 && table_writes[0][1] == 4, "bank: inactive bank 1 written");
        read(PATH0 | TABLE_WINDOW | 24'h18, value, error);
        read(PATH0 | TABLE_WINDOW | 24'h1C, other, error);
        check(value == 103 && other == 97, "bank: read-back of the inactive bank");

        write(PATH0 | TABLE_CONTROL, 32'd1, error);
        check(!error, "bank: swap to bank 1 accepted");
        fill_table(PATH0, 1, 7, refused);
        check(refused == 2, "bank: write refused while the swap is pending");
        write(PATH0 | TABLE_CONTROL, 32'd1, error);
        check(error, "bank: second swap refused while pending");
        settle(PATH0 | TABLE_STATUS);
        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == 1 && value[GOOD] == 0 && !value[CONFIRMED] && table_bank_select[0] == 1,
              "bank: swap applied, bank 1 live and unconfirmed");
        fill_table(PATH0, 1, 7, refused);
        check(refused == 2, "bank: last good bank refused before confirmation");

        // The swap's record carries the count that the status reports
        status(PATH0 | TABLE_STATUS + 24'h4, target[31:0]);
        count = 0;
        forever begin
            status(LOG_STATUS, value);
            if (!value[0])
                break;
            status(LOG_COUNT_HIGH, other);
            status(LOG_COUNT_LOW, value);
            if (other[18:16] == 3'd2 && value == target[31:0])
                count++;
            read(LOG_DATA, value, error);
        end
        check(count == 1 && target[31:0] != 0, "bank: swap recorded in the log with its applied count");

        // A slow clk_sample holds the mark echo back for a few microseconds
        sample_half_period = 500000;
        write(PATH0 | TABLE_CONTROL, 32'd2, error);
        check(!error, "bank: confirm accepted");
        status(PATH0 | TABLE_STATUS, value);
        fill_table(PATH0, 1, 7, refused);
        check(value[MARKING] && refused == 2, "bank: write refused while the mark is unacknowledged");
        sample_half_period = SAMPLE_HALF_PERIOD;
        settle(PATH0 | TABLE_STATUS);
        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == 1 && value[GOOD] == 1 && value[CONFIRMED] && value[WRITABLE],
              "bank: mark acknowledged, bank 1 confirmed");
        fill_table(PATH0, 2, 300, refused);
        check(refused == 0 && table_writes[0][0] >= 2, "bank: bank 0 writable after the mark");
        write(PATH0 | TABLE_CONTROL, 32'd2, error);
        check(error, "bank: confirm of a confirmed bank refused");

        // Pulse banks follow the same rules with their own drain
        write(PATH1 | PULSE_WINDOW, 32'd11, error);
        write(PATH1 | PULSE_WINDOW | 24'h4, 32'd12, error);
        check(!error && pulse_writes[1][1] == 1, "pulse: inactive bank written");
        write(PATH1 | PULSE_CONTROL, 32'd1, error);
        write(PATH1 | PULSE_WINDOW | 24'h4, 32'd12, error);
        check(error, "pulse: write refused while the swap drains");
        status(OBSERVATION, value);
        check(value[3], "pulse: banks still reported loaded while the swap drains");
        settle(PATH1 | PULSE_STATUS);
        status(PATH1 | PULSE_STATUS, value);
        check(value[ACTIVE] == 1 && pulse_bank_select[1] == 1, "pulse: swap applied after the drain");
        write(PATH1 | PULSE_CONTROL, 32'd2, error);
        settle(PATH1 | PULSE_STATUS);

        // --------------------------------------------------------------------
        // Freeze and rollback
        // --------------------------------------------------------------------

        fill_table(PATH1, 2, 500, refused);
        write(PATH1 | TABLE_CONTROL, 32'd1, error);
        settle(PATH1 | TABLE_STATUS);
        observation_valid = 1'b0;
        ctl_cycles(4);
        write(PATH1 | TABLE_CONTROL, 32'd2, error);
        check(error, "freeze: confirm refused while the observation is lost");
        settle(PATH1 | TABLE_STATUS);
        status(PATH1 | TABLE_STATUS, value);
        check(value[ACTIVE] == 0 && value[GOOD] == 0 && value[31:16] == 1 && table_bank_select[1] == 0,
              "freeze: unconfirmed bank rolled back to last good");
        write(PATH1 | TABLE_CONTROL, 32'd1, error);
        check(error, "freeze: swap refused while the observation is lost");
        observation_valid = 1'b1;

        write(PATH1 | TABLE_FREEZE, 32'd1, error);
        write(PATH1 | TABLE_CONTROL, 32'd1, error);
        check(error, "freeze: swap refused after a failed solve");
        write(PATH1 | TABLE_FREEZE, 32'd0, error);

        @(posedge clk_ctl);
        #1 slip = 1'b1;
        @(posedge clk_ctl);
        #1 slip = 1'b0;
        write(PATH1 | TABLE_CONTROL, 32'd1, error);
        check(error, "freeze: swap refused after a slip");
        status(OBSERVATION, value);
        check(value[1], "freeze: slip is sticky");
        write(OBSERVATION, 32'd2, error);
        status(OBSERVATION, value);
        check(!value[1], "freeze: slip cleared by writing one");

        `include "cases_reset.svh"
        `include "cases_review.svh"

        // --------------------------------------------------------------------
        // Summary
        // --------------------------------------------------------------------

        check(ownership_errors == 0, "no RAM write to a bank the datapath reads");
        check(next_mismatches == 0, "shadow write one cycle ahead equals the shadow registers");
        check(bank_ready_drops == 0 && ready_with_pending > 0,
              "bank_ready kept through every swap, confirm and rollback");
        $display("control unit tests: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "control unit tests failed");
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL time limit reached");
        $fatal(1, "control unit tests timed out");
    end
