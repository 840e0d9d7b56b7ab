// ============================================================================
// cdc_pulse.sv
// One-cycle strobe carried across clocks as a toggle
// ============================================================================

module cdc_pulse (
    input  logic source_clk,
    input  logic source_reset,
    input  logic source_pulse,

    input  logic dest_clk,
    input  logic dest_reset,
    output logic dest_pulse
);

    // Strobes closer together than three destination cycles merge into one
    logic toggle;
    logic toggle_synced;
    logic toggle_previous;

    always_ff @(posedge source_clk) begin
        if (source_reset)
            toggle <= 1'b0;
        else if (source_pulse)
            toggle <= !toggle;
    end

    cdc_sync toggle_sync (
        .clk (dest_clk),
        .in  (toggle),
        .out (toggle_synced)
    );

    // A reset of either side can show as one extra strobe
    always_ff @(posedge dest_clk) begin
        if (dest_reset) begin
            toggle_previous <= toggle_synced;
            dest_pulse      <= 1'b0;
        end else begin
            toggle_previous <= toggle_synced;
            dest_pulse      <= toggle_synced != toggle_previous;
        end
    end

endmodule
