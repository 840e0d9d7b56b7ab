// ============================================================================
// system_registers.sv
// System, clock monitor and transmit enable registers
// ============================================================================

module system_registers #(
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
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

    // Resets of the other domains, asynchronous here
    input  logic        reset_sample,
    input  logic        reset_adc,
    input  logic        reset_eth,
    input  logic        reset_eth_rx,
    output logic        hold_sample,
    output logic        hold_adc,
    output logic        hold_eth,
    output logic        hold_eth_rx,
    output logic        control_reset_request,

    output logic        coupler_select,
    output logic        coupler_changed,

    // Clock monitor
    input  logic        reference_present,
    input  logic        reference_frequency_ok,
    input  logic        sample_present,
    input  logic        sample_frequency_ok,
    input  logic        adc_present,
    input  logic        adc_frequency_ok,
    input  logic        eth_rx_present,
    input  logic        eth_rx_frequency_ok,
    input  logic        sample_pll_locked,
    input  logic        eth_pll_locked,
    input  logic        measured,
    input  logic [15:0] reference_count,
    input  logic [15:0] sample_count,
    input  logic [15:0] adc_count,
    input  logic [15:0] eth_rx_count,
    input  logic        mute,
    input  logic        bank_ready,

    // Observation crossing, strobes already in clk_ctl
    input  logic        observation_valid,
    input  logic        observation_fault,
    input  logic        observation_slip,
    input  logic        adc_frame_error,

    output logic [1:0]  transmit_enable
);

    localparam logic [31:0] IDENTITY = 32'h4654_4450;

    // Timed resets start after the write response has left through the
    // Ethernet transmit side, then last a fixed time, because the bridge
    // that would clear a level hold is itself in reset
    localparam int RESET_DELAY = 1024;
    localparam int RESET_PULSE = 64;
    localparam int TIMER_BITS  = $clog2(RESET_DELAY + RESET_PULSE + 1);

    // ------------------------------------------------------------------------
    // Status gathering
    // ------------------------------------------------------------------------

    logic [3:0]  reset_synced;
    logic [13:0] status;
    logic [13:0] fault_now;
    logic [13:0] sticky;
    logic        sample_in_reset;

    cdc_sync #(.WIDTH(4)) reset_status_sync (
        .clk (clk_ctl),
        .in  ({reset_eth_rx, reset_eth, reset_adc, reset_sample}),
        .out (reset_synced)
    );

    // Transmission waits for the sample domain to leave reset with its table
    // and pulse banks loaded
    assign sample_in_reset = reset_synced[0] || !bank_ready;

    assign status = {transmit_enable, mute, measured, eth_pll_locked,
                     eth_rx_frequency_ok, eth_rx_present, adc_frequency_ok, adc_present,
                     sample_frequency_ok, sample_present, sample_pll_locked,
                     reference_frequency_ok, reference_present};

    assign fault_now = {2'b00, mute, 1'b0, 1'b0,
                        !eth_rx_frequency_ok, !eth_rx_present, !adc_frequency_ok, !adc_present,
                        !sample_frequency_ok, !sample_present, !sample_pll_locked,
                        !reference_frequency_ok, !reference_present};

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    logic        accepted;
    logic [31:0] scratch;
    logic [1:0]  hold;
    logic [2:0]  timed_request;
    logic [TIMER_BITS-1:0] reset_timer;
    logic        timed_running;
    logic        timed_write;
    logic [31:0] read_value;
    logic        read_error;
    logic        write_error;
    logic [13:0] sticky_clear;
    logic        enable_write;
    logic [15:0] slip_count;
    logic [15:0] frame_error_count;
    logic [1:0]  requested_enable;
    logic [13:0] requested_clear;

    assign requested_enable = request_data[1:0];
    assign requested_clear  = request_data[13:0];
    assign request_ready    = !response_valid;
    assign accepted         = request_valid && request_ready;
    assign {hold_adc, hold_sample} = hold;
    assign timed_running    = reset_timer != '0;
    assign timed_write      = request_data[4:2] != '0;

    always_comb begin
        read_value   = '0;
        read_error   = 1'b0;
        write_error  = 1'b0;
        sticky_clear = '0;
        enable_write = 1'b0;

        case (request_address)
            24'h000000: begin read_value = IDENTITY;                 write_error = 1'b1; end
            24'h000004: begin read_value = VERSION;                  write_error = 1'b1; end
            24'h000008: begin read_value = scratch;                                      end
            24'h00000C: begin
                read_value  = {27'd0, timed_running ? timed_request : 3'd0, hold};
                write_error = timed_running && timed_write;
            end
            24'h000010: begin read_value = {28'd0, reset_synced};    write_error = 1'b1; end
            24'h000014: begin read_value = {31'd0, coupler_select};                      end
            24'h000100: begin
                read_value   = {30'd0, transmit_enable};
                enable_write = request_write;
                write_error  = (mute || sample_in_reset) && requested_enable != 2'b00;
            end
            24'h000104: begin read_value = {18'd0, status};          write_error = 1'b1; end
            24'h000108: begin
                read_value   = {18'd0, sticky};
                sticky_clear = request_write ? requested_clear : '0;
            end
            24'h00010C: begin read_value = {16'd0, reference_count}; write_error = 1'b1; end
            24'h000110: begin read_value = {16'd0, sample_count};    write_error = 1'b1; end
            24'h000114: begin read_value = {16'd0, adc_count};       write_error = 1'b1; end
            24'h000118: begin read_value = {16'd0, eth_rx_count};    write_error = 1'b1; end
            24'h00011C: begin read_value = {30'd0, observation_fault, observation_valid}; write_error = 1'b1; end
            24'h000120: begin read_value = {16'd0, slip_count};         write_error = 1'b1; end
            24'h000124: begin read_value = {16'd0, frame_error_count};  write_error = 1'b1; end
            default:    begin read_error = 1'b1;                     write_error = 1'b1; end
        endcase
    end

    always_ff @(posedge clk_ctl) begin
        coupler_changed <= 1'b0;

        if (reset_ctl) begin
            response_valid    <= 1'b0;
            response_data     <= '0;
            response_error    <= 1'b0;
            scratch           <= '0;
            hold              <= '0;
            timed_request     <= '0;
            reset_timer       <= '0;
            hold_eth          <= 1'b0;
            hold_eth_rx       <= 1'b0;
            control_reset_request <= 1'b0;
            coupler_select    <= 1'b0;
            transmit_enable   <= '0;
            sticky            <= '0;
            slip_count        <= '0;
            frame_error_count <= '0;
        end else begin
            // Counters saturate
            if (observation_slip && slip_count != '1)
                slip_count <= slip_count + 1'b1;
            if (adc_frame_error && frame_error_count != '1)
                frame_error_count <= frame_error_count + 1'b1;

            response_valid <= accepted;
            response_data  <= (accepted && !request_write) ? read_value : '0;
            response_error <= accepted && (request_write ? write_error : read_error);

            sticky <= (sticky & ~(accepted ? sticky_clear : '0)) | fault_now;

            if (accepted && request_write && !write_error) begin
                case (request_address)
                    24'h000008: scratch <= request_data;
                    24'h00000C: begin
                        hold <= request_data[1:0];
                        if (timed_write) begin
                            timed_request <= request_data[4:2];
                            reset_timer   <= TIMER_BITS'(RESET_DELAY + RESET_PULSE);
                        end
                    end
                    24'h000014: begin
                        coupler_select  <= request_data[0];
                        coupler_changed <= 1'b1;
                    end
                    default: ;
                endcase
                if (enable_write)
                    transmit_enable <= request_data[1:0];
            end

            // Timed resets, registered because they assert resets asynchronously
            if (timed_running)
                reset_timer <= reset_timer - 1'b1;
            hold_eth              <= timed_request[0] && timed_running && reset_timer <= TIMER_BITS'(RESET_PULSE);
            hold_eth_rx           <= timed_request[1] && timed_running && reset_timer <= TIMER_BITS'(RESET_PULSE);
            control_reset_request <= timed_request[2] && timed_running && reset_timer <= TIMER_BITS'(RESET_PULSE);

            // Mute wins over any write in the same cycle
            if (mute || sample_in_reset)
                transmit_enable <= '0;
        end
    end

endmodule
