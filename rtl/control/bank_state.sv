// ============================================================================
// bank_state.sv
// Active and last-good bank commands and status in clk_ctl
// ============================================================================

module bank_state (
    input  logic        clk_ctl,
    input  logic        reset_ctl,

    // Echo of the sample domain, already synchronized
    input  logic        echo_select,
    input  logic        echo_good,
    input  logic        sample_in_reset,
    input  logic [47:0] echo_count,

    // Freeze and rollback causes
    input  logic        freeze,
    input  logic        observation_lost,

    // Requests from the register block, one-cycle strobes
    input  logic        swap_request,
    input  logic        confirm_request,
    output logic        swap_accept,
    output logic        confirm_accept,
    output logic        rollback,

    // Commands to the sample domain
    output logic        want_select,
    output logic        want_good,

    // Status
    output logic        ready,
    output logic        loaded,
    output logic        writable,
    output logic        write_bank,
    output logic        active,
    output logic        good,
    output logic        swap_pending,
    output logic        mark_pending,
    output logic        reloading,
    output logic [47:0] swap_count,
    output logic [15:0] rollback_count
);

    // The commands are not cleared by reset_ctl. A reset of clk_ctl alone then
    // cannot change what the datapath is told to read while the sample domain
    // is loading them.
    logic command_select;
    logic command_good;

    initial begin
        command_select = 1'b0;
        command_good   = 1'b0;
    end

    assign want_select  = command_select;
    assign want_good    = command_good;
    assign swap_pending = command_select != echo_select;
    assign mark_pending = command_good != echo_good;

    // ------------------------------------------------------------------------
    // Status copy, reloaded from the echo after reset_ctl
    // ------------------------------------------------------------------------

    logic settled;

    assign settled = !swap_pending && !mark_pending && !sample_in_reset;
    assign ready   = !reloading && settled;

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl) begin
            reloading  <= 1'b1;
            active     <= 1'b0;
            good       <= 1'b0;
            swap_count <= '0;
        end else if (settled) begin
            reloading  <= 1'b0;
            active     <= echo_select;
            good       <= echo_good;
            if (active != echo_select || reloading)
                swap_count <= echo_count;
        end
    end

    // ------------------------------------------------------------------------
    // Loaded since the last reset, for the transmit enables
    // ------------------------------------------------------------------------

    // Swaps and confirms leave this set, because a bank command is not a
    // reason to mute.
    always_ff @(posedge clk_ctl) begin
        if (reset_ctl || sample_in_reset)
            loaded <= 1'b0;
        else if (settled)
            loaded <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Write permission
    // ------------------------------------------------------------------------

    assign write_bank = !command_select;
    assign writable   = ready && active == command_select && good == command_good
                        && command_select == command_good;

    // ------------------------------------------------------------------------
    // Swap, confirm and rollback
    // ------------------------------------------------------------------------

    assign rollback       = !reloading && observation_lost && !swap_pending
                            && command_select != command_good;
    assign swap_accept    = swap_request && ready && !freeze && !observation_lost;
    assign confirm_accept = confirm_request && ready && !freeze && !observation_lost
                            && command_select != command_good;

    always_ff @(posedge clk_ctl) begin
        if (rollback)
            command_select <= command_good;
        else if (swap_accept)
            command_select <= !command_select;

        if (confirm_accept)
            command_good <= command_select;
    end

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl)
            rollback_count <= '0;
        else if (rollback && rollback_count != 16'hFFFF)
            rollback_count <= rollback_count + 1'b1;
    end

endmodule
