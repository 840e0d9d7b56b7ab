// ============================================================================
// cases_reset.svh
// Reset and protocol cases of the control unit testbench
// ============================================================================

        // --------------------------------------------------------------------
        // Rollback while a swap drains, from the Murphi counterexample
        // --------------------------------------------------------------------

        fill_table(PATH1, 2, 700, refused);
        write(PATH1 | TABLE_CONTROL, 32'd1, error);
        #1 observation_valid = 1'b0;
        settle(PATH1 | TABLE_STATUS);
        status(PATH1 | TABLE_STATUS, value);
        check(value[ACTIVE] == 0 && value[31:16] == 2 && protocol_errors == 0,
              "rollback waits for the swap in flight, command stable during the drain");
        fill_table(PATH1, 1, 900, refused);
        check(refused == 0, "rollback: the rolled-back bank is writable once drained");
        observation_valid = 1'b1;

        // --------------------------------------------------------------------
        // clk_ctl reset alone during a table write
        // --------------------------------------------------------------------

        // Path 0 has bank 1 live and confirmed, and bank 0 is being rewritten
        settle(PATH0 | TABLE_STATUS);
        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == 1 && value[CONFIRMED], "ctl reset: bank 1 live and confirmed before");
        table_writes[0][0] = 0;
        fork
            fill_table(PATH0, 16, 1000, refused);
            begin
                ctl_cycles(40);
                reset_ctl_request = 1'b1;
            end
        join_any
        ctl_cycles(6);
        reset_ctl_request = 1'b0;
        disable fork;
        master_request_valid = '0;
        @(negedge reset_ctl);
        // The reload needs one cycle and the bus two, so this write is taken
        access_from(0, 1'b1, PATH0 | TABLE_WINDOW, 32'd1, 1'b1, value, error);
        status(PATH0 | TABLE_STATUS, other);
        check(!error && !other[RELOADING] && other[ACTIVE] == 1,
              "ctl reset: table write in the first cycle after reset lands on the inactive bank");
        read(EVENT_CONTROL, value, error);
        check(!error && value == 1, "ctl reset: events block answers after reset with reset values");
        settle(PATH0 | TABLE_STATUS);
        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == 1 && value[GOOD] == 1 && !value[RELOADING] && table_bank_select[0] == 1,
              "ctl reset: status reloaded from the sample domain, bank 1 live and good");
        check(table_writes[0][0] > 0 && table_writes[0][0] < 32, "ctl reset: the reset cut the write half way");
        observation_valid = 1'b0;
        ctl_cycles(40);
        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == 1 && table_bank_select[0] == 1,
              "ctl reset: observation loss does not roll back to the half-written bank");
        observation_valid = 1'b1;

        // Reported case, a confirm and then a clk_ctl reset before its echo
        fill_table(PATH0, 2, 1100, refused);
        write(PATH0 | TABLE_CONTROL, 32'd1, error);
        settle(PATH0 | TABLE_STATUS);
        write(PATH0 | TABLE_CONTROL, 32'd2, error);
        #1 reset_ctl_request = 1'b1;
        ctl_cycles(3);
        reset_ctl_request = 1'b0;
        @(negedge reset_ctl);
        settle(PATH0 | TABLE_STATUS);
        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == 0 && value[GOOD] == 0 && value[CONFIRMED],
              "ctl reset: a confirm in flight completes and is reloaded as last good");
        observation_valid = 1'b0;
        ctl_cycles(40);
        check(table_bank_select[0] == 0, "ctl reset: no rollback after the reloaded confirm");
        observation_valid = 1'b1;

        // Murphi case of the first plan, a clk_ctl reset while a swap is on
        // its way and then a write to the bank the swap names
        fill_table(PATH0, 2, 1200, refused);
        status(PATH0 | TABLE_STATUS, other);
        write(PATH0 | TABLE_CONTROL, 32'd1, error);
        #1 reset_ctl_request = 1'b1;
        ctl_cycles(2);
        reset_ctl_request = 1'b0;
        @(negedge reset_ctl);
        fill_table(PATH0, 1, 1250, refused);
        settle(PATH0 | TABLE_STATUS);
        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == !other[ACTIVE] && table_bank_select[0] == !other[ACTIVE]
              && ownership_errors == 0 && protocol_errors == 0,
              "ctl reset: a swap in flight completes and no write reaches its bank");
        write(PATH0 | TABLE_CONTROL, 32'd2, error);
        settle(PATH0 | TABLE_STATUS);

        // --------------------------------------------------------------------
        // clk_sample reset alone, with a swap pending and traffic
        // --------------------------------------------------------------------

        status(SAMPLE_EPOCH, value);
        epoch_before = value[15:0];
        live_before  = {pulse_bank_select[1], table_bank_select[0]};
        fill_table(PATH1, 2, 1300, refused);
        status(PATH1 | TABLE_STATUS, other);
        write(PATH1 | TABLE_CONTROL, 32'd1, error);
        #1 reset_sample_request = 1'b1;
        fork
            begin
                ctl_cycles(20);
                write(PATH0 | 24'h000400, 32'h0000_0001, error);
                check(error, "sample reset: staged write refused while clk_sample is in reset");
                fill_table(PATH0, 1, 1400, refused);
                check(refused == 2, "sample reset: table write refused while clk_sample is in reset");
                status(OBSERVATION, value);
                check(!value[3] && !bank_ready, "sample reset: banks not reported loaded during the reset");
            end
            #5us;
        join
        reset_sample_request = 1'b0;
        @(negedge reset_sample);
        check(table_bank_select[1] == !other[ACTIVE],
              "sample reset: the pending swap is loaded before the first cycle after reset");
        check({pulse_bank_select[1], table_bank_select[0]} == live_before,
              "sample reset: the live banks are loaded, not returned to bank 0");
        clear_applied();
        access_from(0, 1'b1, PATH0 | 24'h000400, 32'h0000_0002, 1'b1, value, error);
        sample_cycles(200);
        check(error ? applied_count.size() == 0 : applied_count.size() == 1,
              "sample reset: write in the first cycle after reset is refused or applied once");
        settle(PATH1 | TABLE_STATUS);
        status(PATH1 | TABLE_STATUS, value);
        check(value[ACTIVE] == !other[ACTIVE] && !value[CONFIRMED], "sample reset: swap completed through the reset");
        status(OBSERVATION, value);
        check(value[3] && bank_ready, "sample reset: banks reported loaded again after the reset");
        status(SAMPLE_EPOCH, value);
        check(value[15:0] == epoch_before + 1, "sample reset: epoch incremented once");
        write(PATH1 | TABLE_CONTROL, 32'd2, error);
        settle(PATH1 | TABLE_STATUS);

        // DR-5: each bank live in turn, the other half written when the
        // reference is lost for 5 us
        for (int live = 1; live >= 0; live--) begin
            status(PATH0 | TABLE_STATUS, value);
            if (value[ACTIVE] != live[0]) begin
                fill_table(PATH0, 2, 1500, refused);
                write(PATH0 | TABLE_CONTROL, 32'd1, error);
                settle(PATH0 | TABLE_STATUS);
                write(PATH0 | TABLE_CONTROL, 32'd2, error);
                settle(PATH0 | TABLE_STATUS);
            end
            fork
                fill_table(PATH0, 64, 1600, refused);
                begin
                    ctl_cycles(30);
                    reset_sample_request = 1'b1;
                    #5us;
                    reset_sample_request = 1'b0;
                end
            join
            check(refused > 0, $sformatf("DR-5: bank %0d live, writes during the reference loss refused", live));
            @(posedge clk_sample);
            check(table_bank_select[0] == live[0],
                  $sformatf("DR-5: bank %0d stays live after the sample reset", live));
            settle(PATH0 | TABLE_STATUS);
        end

        // A rollback after a sample reset ignores the count of the last swap,
        // which now lies ahead of the restarted timebase
        fill_table(PATH1, 2, 1700, refused);
        status(PATH1 | TABLE_STATUS, other);
        target = sample_count + 20000;
        write(EVENT_TIME_LOW, target[31:0], error);
        write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
        write(EVENT_CONTROL, 32'd0, error);
        write(PATH1 | TABLE_CONTROL, 32'd1, error);
        write(EVENT_CONTROL, 32'd1, error);
        settle(PATH1 | TABLE_STATUS);
        reset_sample_alone(4);
        observation_valid = 1'b0;
        #3us;
        check(table_bank_select[1] == other[ACTIVE],
              "rollback after a sample reset applied at once, not at the old count");
        observation_valid = 1'b1;
        settle(PATH1 | TABLE_STATUS);

        // --------------------------------------------------------------------
        // Staged events and resets
        // --------------------------------------------------------------------

        clear_applied();
        target = sample_count + 100000;
        write(EVENT_TIME_LOW, target[31:0], error);
        write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
        write(EVENT_CONTROL, 32'd0, error);
        write(24'h030028, 32'h0000_0003, error);
        reset_sample_alone(4);
        write(EVENT_CONTROL, 32'd1, error);
        write(24'h03002C, 32'h0000_0004, error);
        sample_cycles(200);
        check(applied_count.size() == 1 && applied_address[0] == 24'h03002C,
              "events: a sample reset drops staged events, later ones apply");

        clear_applied();
        write(EVENT_CONTROL, 32'd0, error);
        write(24'h030028, 32'h0000_0005, error);
        reset_ctl_alone(3);
        ctl_cycles(4);
        write(24'h030030, 32'h0000_0006, error);
        sample_cycles(200);
        check(applied_count.size() == 1 && applied_address[0] == 24'h030030,
              "events: a ctl reset drops staged events, later ones apply");

        // A read in flight when clk_ctl resets leaves the crossing usable
        fork
            read(24'h030048, value, error);
            begin
                ctl_cycles(3);
                reset_ctl_request = 1'b1;
            end
        join_any
        ctl_cycles(3);
        reset_ctl_request = 1'b0;
        disable fork;
        master_request_valid = '0;
        @(negedge reset_ctl);
        read(24'h03004C, value, error);
        check(!error && value == 32'h5A03004C, "reads: crossing usable after a reset during a read");

        // A full queue holds the write back, then answers with an error
        target = sample_count + 1000000;
        write(EVENT_TIME_LOW, target[31:0], error);
        write(EVENT_TIME_HIGH, {16'd0, target[47:32]}, error);
        write(EVENT_CONTROL, 32'd0, error);
        refused = 0;
        for (int w = 0; w < 17; w++) begin
            write(24'h030050, w, error);
            refused += int'(error);
        end
        check(refused == 0, "queue: 17 writes waiting for their count are taken");
        write(24'h030050, 32'd17, error);
        check(error, "queue: the next write times out with an error");
        write(EVENT_CONTROL, 32'd1, error);
        reset_sample_alone(4);
        ctl_cycles(10);

        // A read in flight when clk_sample resets leaves the crossing usable,
        // with the reset placed at each step of the read
        count = 0;
        for (int offset = 2; offset < 12; offset++) begin
            fork
                read(24'h030058, value, error);
                begin
                    ctl_cycles(offset);
                    reset_sample_request = 1'b1;
                    #1us;
                    reset_sample_request = 1'b0;
                end
            join
            @(negedge reset_sample);
            read(24'h03005C, value, error);
            count += int'(!error && value == 32'h5A03005C);
        end
        check(count == 10, "reads: crossing usable after a sample reset at each step of a read");

        // Both domains reset together keep the live banks
        live_before          = {pulse_bank_select[1], table_bank_select[0]};
        reset_ctl_request    = 1'b1;
        reset_sample_request = 1'b1;
        ctl_cycles(5);
        reset_ctl_request    = 1'b0;
        reset_sample_request = 1'b0;
        @(negedge reset_sample);
        settle(PATH0 | TABLE_STATUS);
        status(PATH0 | TABLE_STATUS, value);
        check(value[ACTIVE] == live_before[0]
              && {pulse_bank_select[1], table_bank_select[0]} == live_before,
              "board reset: live banks survive");
        check(protocol_errors == 0, "no command change during a swap");
