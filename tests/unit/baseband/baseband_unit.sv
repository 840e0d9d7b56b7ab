// ============================================================================
// baseband_unit.sv
// Timebase and one baseband path for the unit testbench
// ============================================================================
`default_nettype none

module baseband_unit (
    input  wire logic               clk,
    input  wire logic               reset,
    input  wire logic               symbol_valid,
    input  wire logic [15:0]        symbol_dibit,
    input  wire logic [7:0]         symbol_present,
    input  wire logic [7:0]         carrier_pending,
    input  wire logic [7:0]         carrier_enable,
    input  wire logic [255:0]       carrier_frequency,
    input  wire logic [127:0]       carrier_gain,
    output logic [7:0]              carrier_taken,
    output logic                    sample_strobe,
    output logic [47:0]             sample_count,
    output logic                    shape_strobe,
    output logic [6:0]              shape_phase,
    output logic                    symbol_tick,
    output logic [31:0]             symbol_count,
    output logic                    slot_boundary,
    output logic                    baseband_valid,
    output logic signed [17:0]      baseband_i,
    output logic signed [17:0]      baseband_q
);

    timebase timing (
        .clk           (clk),
        .reset         (reset),
        .sample_strobe (sample_strobe),
        .sample_count  (sample_count),
        .shape_strobe  (shape_strobe),
        .shape_phase   (shape_phase),
        .symbol_tick   (symbol_tick),
        .symbol_count  (symbol_count),
        .slot_boundary (slot_boundary)
    );

    baseband_path path (
        .clk                 (clk),
        .reset               (reset),
        .reset_shaping       (reset),
        .reset_combiner      (reset),
        .reset_interpolation (reset),
        .sample_strobe     (sample_strobe),
        .shape_strobe      (shape_strobe),
        .shape_phase       (shape_phase),
        .symbol_tick       (symbol_tick),
        .slot_boundary     (slot_boundary),
        .symbol_valid      (symbol_valid),
        .symbol_dibit      (symbol_dibit),
        .symbol_present    (symbol_present),
        .carrier_pending   (carrier_pending),
        .carrier_enable    (carrier_enable),
        .carrier_frequency (carrier_frequency),
        .carrier_gain      (carrier_gain),
        .carrier_taken     (carrier_taken),
        .baseband_valid    (baseband_valid),
        .baseband_i        (baseband_i),
        .baseband_q        (baseband_q)
    );

    // ------------------------------------------------------------------------
    // Half-band input schedule
    // ------------------------------------------------------------------------
    // The half-bands send a centre sample read one input earlier, which is
    // exact only while their inputs come every 8 and every 4 cycles
    logic first_started, second_started;

    always @(posedge clk) begin
        if (reset) begin
            first_started  <= 1'b0;
            second_started <= 1'b0;
        end else begin
            first_started  <= first_started || path.composite_valid;
            second_started <= second_started || path.twenty_valid;
            if (path.composite_valid ? |path.halfband_first.strobes[6:0]
                                     : first_started && path.halfband_first.strobes[7])
                $error("baseband_unit: first half-band input off its 8-cycle schedule");
            if (path.twenty_valid ? |path.halfband_second.strobes[2:0]
                                  : second_started && path.halfband_second.strobes[3])
                $error("baseband_unit: second half-band input off its 4-cycle schedule");
        end
    end

    // ------------------------------------------------------------------------
    // Period schedule of the shaping bank
    // ------------------------------------------------------------------------
    // carrier_shaping registers its settings enables a cycle before the
    // symbol step, which is exact only while a shape strobe comes with cycle 0
    // and the symbol cycle never lasts two cycles
    logic symbol_cycle_past;

    always @(posedge clk) begin
        symbol_cycle_past <= path.period_cycle == 9'd2;
        if (!reset && path.shape_strobe && path.period_cycle != 9'd0)
            $error("baseband_unit: shape strobe away from cycle 0");
        if (!reset && symbol_cycle_past && path.period_cycle == 9'd2)
            $error("baseband_unit: symbol cycle held for two cycles");
    end

endmodule

`default_nettype wire
