// ============================================================================
// event_registers.sv
// Event time, log, epoch and observation registers
// ============================================================================

module event_registers (
    input  logic        clk_ctl,
    input  logic        reset_ctl,
    input  logic        sample_in_reset,

    // Register bus slave
    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic        request_master,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] request_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] request_data,
    output logic        response_valid,
    output logic [31:0] response_data,
    output logic        response_error,

    // Event time of the master being served, for staged writes and swaps
    output logic [47:0] event_time,
    output logic        event_asap,
    output logic        event_stale,
    output logic        flush_request,
    input  logic        flush_busy,

    // Event log
    input  logic        log_valid,
    output logic        log_pop,
    input  logic [47:0] log_count,
    input  logic [2:0]  log_kind,
    input  logic        log_late,
    input  logic        log_path,
    input  logic [23:0] log_address,
    input  logic [31:0] log_data,
    input  logic [15:0] log_lost,

    input  logic [47:0] slot_count,

    // Observation status, already in clk_ctl
    input  logic        observation_valid,
    input  logic        slip,
    output logic        observation_lost,

    input  logic        bank_ready,
    output logic [15:0] sample_epoch
);

    // ------------------------------------------------------------------------
    // Sample epoch
    // ------------------------------------------------------------------------

    // Not cleared by reset_ctl, so that a reset of clk_ctl alone keeps the
    // epoch that the carrier FIFOs compare against.
    logic sample_reset_seen;

    initial begin
        sample_epoch      = '0;
        sample_reset_seen = 1'b0;
    end

    always_ff @(posedge clk_ctl) begin
        sample_reset_seen <= sample_in_reset;
        if (sample_reset_seen && !sample_in_reset)
            sample_epoch <= sample_epoch + 1'b1;
    end

    // ------------------------------------------------------------------------
    // Slip and observation loss
    // ------------------------------------------------------------------------

    logic slip_sticky;
    logic slip_clear;

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl)
            slip_sticky <= 1'b0;
        else if (slip)
            slip_sticky <= 1'b1;
        else if (slip_clear)
            slip_sticky <= 1'b0;
    end

    assign observation_lost = !observation_valid || slip_sticky;

    // ------------------------------------------------------------------------
    // Lost records
    // ------------------------------------------------------------------------

    // The lost count of the sample side restarts with reset_sample, so only
    // its steps outside that reset are added up here.
    logic [15:0] lost_previous;
    logic [15:0] lost_step;
    logic [15:0] lost_records;
    logic        log_overflow;
    logic        overflow_clear;

    assign lost_step = log_lost - lost_previous;

    always_ff @(posedge clk_ctl) begin
        lost_previous <= log_lost;
        if (reset_ctl) begin
            log_overflow <= 1'b0;
            lost_records <= '0;
        end else if (overflow_clear) begin
            log_overflow <= 1'b0;
            lost_records <= '0;
        end else if (!sample_in_reset && lost_step != '0) begin
            log_overflow <= 1'b1;
            lost_records <= {1'b0, lost_records} + {1'b0, lost_step} > 17'hFFFF
                            ? 16'hFFFF : lost_records + lost_step;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Each master has its own event time, so that neither can stage a write
    // or a swap at a count that the other has set.
    logic [1:0][31:0] master_time_low;
    logic [1:0][15:0] master_time_high;
    logic [1:0]       master_asap;
    logic [1:0]       master_stale;
    logic [5:0]       word;
    logic             taken;

    assign event_time     = {master_time_high[request_master], master_time_low[request_master]};
    assign event_asap     = master_asap[request_master];
    assign event_stale    = master_stale[request_master];
    assign word           = request_address[7:2];
    assign request_ready  = !response_valid;
    assign taken          = request_valid && request_ready;
    assign slip_clear     = taken && request_write && word == 6'h0D && request_data[1];
    assign overflow_clear = taken && request_write && word == 6'h04 && request_data[1];
    assign flush_request  = taken && request_write && word == 6'h03 && request_data[0];
    assign log_pop        = taken && !request_write && word == 6'h08 && log_valid;

    // A count set before a restart of the timebase means nothing after it,
    // so it cannot stage until its master writes it again
    always_ff @(posedge clk_ctl) begin
        if (reset_ctl)
            master_stale <= '0;
        else if (sample_in_reset)
            master_stale <= 2'b11;
        else if (taken && request_write && (word == 6'h00 || word == 6'h01))
            master_stale[request_master] <= 1'b0;
    end

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl) begin
            master_time_low  <= '0;
            master_time_high <= '0;
            master_asap      <= 2'b11;
            response_valid   <= 1'b0;
            response_data    <= '0;
            response_error   <= 1'b0;
        end else begin
            response_valid <= taken;
            response_data  <= '0;
            response_error <= 1'b0;

            if (taken) begin
                if (request_write) begin
                    case (word)
                        6'h00: master_time_low[request_master]  <= request_data;
                        6'h01: master_time_high[request_master] <= request_data[15:0];
                        6'h02: master_asap[request_master]      <= request_data[0];
                        6'h03, 6'h04, 6'h0D: ;
                        default: response_error <= 1'b1;
                    endcase
                end else begin
                    case (word)
                        6'h00: response_data <= event_time[31:0];
                        6'h01: response_data <= {16'd0, event_time[47:32]};
                        6'h02: response_data <= {31'd0, event_asap};
                        6'h03: response_data <= {31'd0, flush_busy};
                        6'h04: response_data <= {30'd0, log_overflow, log_valid};
                        6'h05: response_data <= log_valid ? log_count[31:0] : 32'd0;
                        6'h06: response_data <= log_valid ? {11'd0, log_path, log_late, log_kind,
                                                             log_count[47:32]} : 32'd0;
                        6'h07: response_data <= log_valid ? {8'd0, log_address} : 32'd0;
                        6'h08: if (log_valid)
                                   response_data <= log_data;
                               else
                                   response_error <= 1'b1;
                        6'h09: response_data <= {16'd0, lost_records};
                        6'h0A: response_data <= slot_count[31:0];
                        6'h0B: response_data <= {16'd0, slot_count[47:32]};
                        6'h0C: response_data <= {16'd0, sample_epoch};
                        6'h0D: response_data <= {28'd0, bank_ready, sample_in_reset,
                                                 slip_sticky, observation_valid};
                        default: response_error <= 1'b1;
                    endcase
                end
            end
        end
    end

endmodule
