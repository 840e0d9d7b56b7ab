// ============================================================================
// bank_sample.sv
// Bank select, drain and echo in clk_sample
// ============================================================================

module bank_sample #(
    parameter int DRAIN_CYCLES = 32
) (
    input  logic        clk_sample,
    input  logic        reset_sample,
    input  logic        sample_strobe,
    input  logic [47:0] sample_count,

    // Commands from clk_ctl, asynchronous
    input  logic        want_select,
    input  logic        want_good,
    input  logic [47:0] swap_time,
    input  logic        swap_asap,

    // Datapath
    output logic        bank_select,

    // Echo to clk_ctl, synchronized there
    output logic        echo_select,
    output logic        echo_good,
    output logic [47:0] echo_count,

    // Event record, one strobe per applied swap, with its count in echo_count
    output logic        swap_event
);

    localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);

    typedef enum logic [1:0] {
        IDLE,
        SCHEDULED,
        DRAINING
    } swap_state_t;

    logic                   want_select_synced;
    logic                   want_good_synced;
    logic [47:0]            time_held;
    logic                   asap_held;
    logic [DRAIN_WIDTH-1:0] drain;
    logic                   first_strobe;
    logic                   due;
    swap_state_t            state;

    cdc_sync #(.WIDTH(2)) command_sync (
        .clk (clk_sample),
        .in  ({want_select, want_good}),
        .out ({want_select_synced, want_good_synced})
    );

    // Kept through reset_sample and loaded from the commands during it
    logic select_register;
    logic echo_register;
    logic mirror_register;

    initial begin
        select_register = 1'b0;
        echo_register   = 1'b0;
        mirror_register = 1'b0;
    end

    assign bank_select = select_register;
    assign echo_select = echo_register;
    assign echo_good   = mirror_register;

    // Due when the count has reached the requested time, modulo 2^48. The
    // strobe is high every other cycle and the count steps after it, so in
    // the cycle before a strobe the count already holds the value of that
    // strobe. The comparison is made there, against the time that the
    // strobe will see, and registered, which keeps the 48-bit subtraction
    // out of the cycle that applies the swap.
    logic        load;
    logic [47:0] time_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        reached;

    assign load       = state == IDLE && want_select_synced != select_register;
    assign time_next  = load ? swap_time : time_held;
    assign difference = sample_count - time_next;

    always_ff @(posedge clk_sample)
        reached <= !difference[47];

    assign due = sample_strobe && (asap_held || reached);

    // ------------------------------------------------------------------------
    // Load, schedule, apply and drain
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            select_register <= want_select_synced;
            echo_register   <= want_select_synced;
            mirror_register <= want_good_synced;
        end else begin
            case (state)
                IDLE: if (want_select_synced == select_register)
                    mirror_register <= want_good_synced;

                SCHEDULED: if (due)
                    select_register <= !select_register;

                DRAINING: if (drain == '0)
                    echo_register <= select_register;

                default: ;
            endcase
        end
    end

    // The swap time changes in clk_ctl at the edge that changes the command
    // and then holds until the next swap. The command takes two edges through
    // its synchronizer, so the time has settled when it is captured here.
    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            state            <= IDLE;
            time_held        <= '0;
            asap_held        <= 1'b1;
            drain            <= '0;
            first_strobe     <= 1'b1;
            swap_event       <= 1'b0;
            echo_count       <= '0;
        end else begin
            swap_event <= 1'b0;

            // Record the bank loaded during reset at count 0
            if (sample_strobe && first_strobe) begin
                first_strobe     <= 1'b0;
                swap_event       <= 1'b1;
                echo_count       <= sample_count;
            end

            case (state)
                IDLE: if (load) begin
                    time_held <= swap_time;
                    asap_held <= swap_asap;
                    state     <= SCHEDULED;
                end

                SCHEDULED: if (due) begin
                    swap_event       <= 1'b1;
                    echo_count       <= sample_count;
                    drain            <= DRAIN_WIDTH'(DRAIN_CYCLES);
                    state            <= DRAINING;
                end

                DRAINING: begin
                    if (drain == '0)
                        state <= IDLE;
                    else
                        drain <= drain - 1'b1;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
