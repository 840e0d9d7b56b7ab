// ============================================================================
// clock_meter.sv
// Presence and frequency check of one toggle
// ============================================================================

module clock_meter #(
    parameter int PRESENCE_MINIMUM = 5,
    parameter int FREQUENCY_LOW    = 980,
    parameter int FREQUENCY_HIGH   = 1020
) (
    input  logic        clk_ctl,
    input  logic        reset_ctl,
    input  logic        toggle,
    input  logic        window_end,
    input  logic        measure_end,
    output logic        present,
    output logic        frequency_ok,
    output logic        measured,
    output logic [15:0] measured_count
);

    logic        toggle_synced;
    logic        toggle_previous;
    logic        transition;
    logic [7:0]  window_count;
    logic [15:0] measure_count;

    cdc_sync toggle_sync (
        .clk (clk_ctl),
        .in  (toggle),
        .out (toggle_synced)
    );

    assign transition = toggle_synced != toggle_previous;

    // Counts restart with the transition of the closing cycle
    always_ff @(posedge clk_ctl) begin
        toggle_previous <= toggle_synced;

        if (reset_ctl) begin
            window_count   <= '0;
            measure_count  <= '0;
            present        <= 1'b1;
            frequency_ok   <= 1'b1;
            measured       <= 1'b0;
            measured_count <= '0;
        end else begin
            if (window_end) begin
                present      <= window_count >= 8'(PRESENCE_MINIMUM);
                window_count <= 8'(transition);
            end else if (transition && window_count != '1) begin
                window_count <= window_count + 8'd1;
            end

            if (measure_end) begin
                frequency_ok   <= measure_count >= 16'(FREQUENCY_LOW) && measure_count <= 16'(FREQUENCY_HIGH);
                measured       <= 1'b1;
                measured_count <= measure_count;
                measure_count  <= 16'(transition);
            end else if (transition && measure_count != '1) begin
                measure_count <= measure_count + 16'd1;
            end
        end
    end

endmodule
