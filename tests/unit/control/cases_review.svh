// ============================================================================
// cases_review.svh
// Directed cases for staging, log, decoding and timebase wraps
// ============================================================================

        begin
            logic [47:0] boundary;
            logic [47:0] before_wrap;
            logic [47:0] wrap_target;
            logic [31:0] low;
            logic [31:0] high;
            int          applied;
            int          matched;
            int          lost;

            ctl_cycles(10);
            drain_log(count);
            clear_applied();

            // ----------------------------------------------------------------
            // Event time and I word of each master
            // ----------------------------------------------------------------

            fork
                access(0, 1'b1, EVENT_TIME_LOW, 32'h0000_0AAA, value, error);
                access(1, 1'b1, EVENT_TIME_LOW, 32'h0000_0BBB, other, other_error);
            join
            access(0, 1'b0, EVENT_TIME_LOW, 32'd0, value, error);
            access(1, 1'b0, EVENT_TIME_LOW, 32'd0, other, other_error);
            check(value == 32'h0AAA && other == 32'h0BBB,
                  "masters: each master keeps its own event time");

            // The host schedules a write while the core stages as soon as
            // possible in between
            target = sample_count + 3000;
            access(1, 1'b1, EVENT_CONTROL, 32'd0, value, error);
            access(1, 1'b1, EVENT_TIME_LOW, target[31:0], value, error);
            access(1, 1'b1, EVENT_TIME_HIGH, {16'd0, target[47:32]}, value, error);
            access(0, 1'b1, EVENT_CONTROL, 32'd1, value, error);
            access(0, 1'b1, 24'h040000, 32'd1, value, error);
            access(1, 1'b1, PATH0 | 24'h000020, 32'h0000_0001, value, error);
            check(!error, "masters: host write staged for its count");
            sample_cycles(7000);
            applied = -1;
            for (int e = 0; e < applied_address.size(); e++)
                if (applied_address[e] == 24'h010020)
                    applied = e;
            check(applied >= 0 && applied_count[applied] == target,
                  "masters: host write applied at its own count, not as soon as possible");
            access(1, 1'b1, EVENT_CONTROL, 32'd1, value, error);

            // I words of the two masters interleaved on one pulse tap
            access(0, 1'b1, PATH1 | PULSE_WINDOW | 24'h28, 32'h0_1111, value, error);
            access(1, 1'b1, PATH1 | PULSE_WINDOW | 24'h28, 32'h0_2222, value, other_error);
            access(0, 1'b1, PATH1 | PULSE_WINDOW | 24'h2C, 32'h0_3333, value, error);
            check(!error && !other_error && pulse_written_i[1] == 18'h1111 && pulse_written_q[1] == 18'h3333,
                  "masters: a Q word pairs with the I word of its own master");
            access(1, 1'b1, PATH1 | PULSE_WINDOW | 24'h2C, 32'h0_4444, value, error);
            check(pulse_written_i[1] == 18'h2222 && pulse_written_q[1] == 18'h4444,
                  "masters: the other master's pair lands whole");

            // ----------------------------------------------------------------
            // Horizon, passing and flush of staged writes
            // ----------------------------------------------------------------

            drain_log(count);
            clear_applied();
            target = sample_count + 48'd40_000_000;
            write(EVENT_TIME_LOW, target[31:0], error);
            write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
            write(EVENT_CONTROL, 32'd0, error);
            write(24'h030064, 32'h0000_0001, error);
            check(error, "horizon: a write 1 s ahead is refused at staging");
            write(PATH0 | PULSE_CONTROL, 32'd1, error);
            check(error, "horizon: a swap 1 s ahead is refused");

            // A count set before a sample reset stages nothing until it is set again
            target = sample_count + 1000;
            write(EVENT_TIME_LOW, target[31:0], error);
            write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
            reset_sample_alone(4);
            ctl_cycles(10);
            write(24'h030064, 32'h0000_0001, error);
            check(error, "horizon: a count set before the sample reset is refused");
            write(EVENT_TIME_LOW, 32'd5000, error);
            write(EVENT_TIME_HIGH, 32'd0, error);
            write(24'h030064, 32'h0000_0001, error);
            check(!error, "horizon: the count set again after the reset stages");
            write(EVENT_FLUSH, 32'd1, error);
            drain_log(count);
            clear_applied();

            // Just inside the horizon, then a capture start as soon as possible
            target = sample_count + 48'd4_400_000;
            write(EVENT_TIME_LOW, target[31:0], error);
            write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
            write(24'h030068, 32'h0000_0002, error);
            check(!error, "horizon: a write 4,400,000 counts ahead is staged");
            write(EVENT_CONTROL, 32'd1, error);
            write(24'h040000, 32'd1, error);
            sample_cycles(200);
            check(applied_kind.size() == 1 && applied_kind[0] == 3'd4,
                  "passing: a capture start passes a write waiting for its count");

            // The waiting write is flushed, so a later timed write is not held
            write(EVENT_FLUSH, 32'd1, error);
            check(!error, "flush: accepted");
            count = 0;
            do begin
                status(EVENT_FLUSH, value);
                count++;
            end while (value[0] && count < 20);
            check(count <= 2, "flush: done within two status reads");
            target = sample_count + 600;
            write(EVENT_TIME_LOW, target[31:0], error);
            write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
            write(EVENT_CONTROL, 32'd0, error);
            write(24'h03006C, 32'h0000_0003, error);
            write(EVENT_CONTROL, 32'd1, error);
            sample_cycles(1600);
            check(applied_count.size() == 2 && applied_address[1] == 24'h03006C
                  && applied_count[1] == target,
                  "flush: the waiting write is gone and the next one applies at its count");

            // ----------------------------------------------------------------
            // Event log depth, overflow and lost records
            // ----------------------------------------------------------------

            // Sixteen carriers of three writes each, in one burst
            drain_log(count);
            for (int w = 0; w < 48; w++)
                write((w < 24 ? PATH0 : PATH1) | 24'((w / 3) % 8 * 16 + (w % 3) * 4),
                      32'hCA00_0000 | w, error);
            sample_cycles(200);
            matched = 0;
            for (int w = 0; w < 48; w++) begin
                status(LOG_ADDRESS, value);
                read(LOG_DATA, other, error);
                if (!error && other == (32'hCA00_0000 | w)
                        && value == {8'd0, (w < 24 ? PATH0 : PATH1)
                                            | 24'((w / 3) % 8 * 16 + (w % 3) * 4)})
                    matched++;
            end
            status(LOG_STATUS, value);
            check(matched == 48 && value[1:0] == 2'b00,
                  "log: 48 carrier writes in one burst all recorded in order");

            // Past the depth of the log, with nothing read
            for (int w = 0; w < 520; w++)
                write(24'h030040, w, error);
            sample_cycles(100);
            status(LOG_STATUS, value);
            status(LOG_LOST, other);
            check(value[1] && value[0] && other == 7, "log: overflow set and 7 records counted lost");
            drain_log(count);
            check(count == 513, "log: 513 records kept");
            status(LOG_STATUS, value);
            check(value[1], "log: overflow stays set after the log is drained");
            write(LOG_STATUS, 32'd2, error);
            status(LOG_STATUS, value);
            status(LOG_LOST, other);
            check(!error && !value[1] && other == 0, "log: overflow and lost count cleared by writing one");
            for (int w = 0; w < 515; w++)
                write(24'h030040, w, error);
            sample_cycles(100);
            status(LOG_STATUS, value);
            status(LOG_LOST, other);
            check(value[1] && other == 2, "log: overflow set again by the next loss");
            drain_log(count);
            write(LOG_STATUS, 32'd2, error);

            // ----------------------------------------------------------------
            // Core control block
            // ----------------------------------------------------------------

            write(CORE_BLOCK, 32'd1, error);
            check(!error && core_words[0] == 1, "core block: hold written at 0x050000");
            for (int w = 0; w < 4; w++)
                write(CORE_BLOCK | 24'h14, 32'h0000_0013 + 32'(w) * 32'h100, error);
            read(CORE_BLOCK | 24'h14, value, error);
            check(!error && value == 32'h0000_0313, "core block: image word at 0x050014 read back");
            access(1, 1'b0, CORE_BLOCK | 24'h04, 32'd0, value, error);
            check(!error && value == 32'hC0DE0001, "core block: status read by the bridge");

            // ----------------------------------------------------------------
            // First strobe after a staged write or a swap
            // ----------------------------------------------------------------

            target = sample_count + 500;
            watch_count = target;
            write(EVENT_TIME_LOW, target[31:0], error);
            write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
            write(EVENT_CONTROL, 32'd0, error);
            write(PATH1 | 24'h000400, 32'h0000_1234, error);
            write(EVENT_CONTROL, 32'd1, error);
            sample_cycles(1200);
            check(threshold_at_watch != 32'h1234 && threshold_after_watch == 32'h1234,
                  "first strobe: a threshold staged for S is in use from S + 1");

            write(PATH0 | PULSE_WINDOW, 32'd5, error);
            write(PATH0 | PULSE_WINDOW | 24'h4, 32'd6, error);
            status(PATH0 | PULSE_STATUS, other);
            target = sample_count + 500;
            watch_count = target;
            write(EVENT_TIME_LOW, target[31:0], error);
            write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
            write(EVENT_CONTROL, 32'd0, error);
            write(PATH0 | PULSE_CONTROL, 32'd1, error);
            write(EVENT_CONTROL, 32'd1, error);
            settle(PATH0 | PULSE_STATUS);
            status(PATH0 | PULSE_STATUS + 24'h4, value);
            check(!error && value == target[31:0] && pulse_bank_at_watch == other[ACTIVE]
                  && pulse_bank_after_watch == !other[ACTIVE],
                  "first strobe: a pulse swap at S is read from S + 1");

            // ----------------------------------------------------------------
            // Pulse banks confirm themselves
            // ----------------------------------------------------------------

            status(PATH0 | PULSE_STATUS, value);
            check(value[CONFIRMED] && value[WRITABLE] && value[GOOD] == value[ACTIVE],
                  "pulse: a drained swap is confirmed without a command");
            write(PATH0 | PULSE_WINDOW, 32'd7, error);
            write(PATH0 | PULSE_WINDOW | 24'h4, 32'd8, error);
            check(!error, "pulse: the next carrier set's pulse is written at once");
            write(PATH0 | PULSE_CONTROL, 32'd1, error);
            settle(PATH0 | PULSE_STATUS);
            status(PATH0 | PULSE_STATUS, value);
            check(!error && value[ACTIVE] == other[ACTIVE] && value[CONFIRMED],
                  "pulse: a second swap a slot later selects the new pulse, not the old good bank");
            write(PATH0 | PULSE_CONTROL, 32'd2, error);
            check(error, "pulse: a confirm command is refused");

            // ----------------------------------------------------------------
            // Slot boundary count and the sample_count wrap
            // ----------------------------------------------------------------

            slot_boundary_pulse(boundary);
            ctl_cycles(6);
            status(SLOT_COUNT_LOW, low);
            status(SLOT_COUNT_HIGH, high);
            check({high[15:0], low} == boundary && boundary != 0, "slot: count of the last boundary");

            // Restart the timebase 20,000 counts before its wrap
            sample_count_start = 48'hFFFF_FFFF_FFFF - 48'd19_999;
            reset_sample_alone(4);
            ctl_cycles(10);
            drain_log(count);
            clear_applied();
            slot_boundary_pulse(before_wrap);
            target = sample_count + 30_000;
            wrap_target = target;
            write(EVENT_TIME_LOW, target[31:0], error);
            write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
            write(EVENT_CONTROL, 32'd0, error);
            write(24'h030070, 32'h0000_00A1, error);
            check(!error && target < 48'd20_000, "wrap: a write for a count after the wrap is staged");
            target = sample_count + 48'd10_000_000;
            write(EVENT_TIME_LOW, target[31:0], error);
            write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
            write(24'h030074, 32'h0000_00A2, error);
            check(error, "wrap: the horizon holds across the wrap");
            write(EVENT_CONTROL, 32'd1, error);
            status(SLOT_COUNT_HIGH, high);
            check(high[15:0] == 16'hFFFF, "wrap: slot count before the wrap");
            sample_cycles(62_000);
            slot_boundary_pulse(boundary);
            target = wrap_target;
            check(applied_count.size() == 1 && applied_count[0] == target
                  && applied_address[0] == 24'h030070,
                  "wrap: the write is applied at its count after the wrap");
            status(LOG_COUNT_LOW, low);
            status(LOG_COUNT_HIGH, high);
            check({high[15:0], low} == target && !high[19], "wrap: recorded with its count, not late");
            ctl_cycles(6);
            status(SLOT_COUNT_LOW, low);
            status(SLOT_COUNT_HIGH, high);
            check({high[15:0], low} == boundary && boundary < before_wrap,
                  "wrap: slot count after the wrap");
            sample_count_start = '0;
            reset_sample_alone(4);
            ctl_cycles(10);
            drain_log(count);
        end
