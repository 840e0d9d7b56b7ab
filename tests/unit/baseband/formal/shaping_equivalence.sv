// ============================================================================
// shaping_equivalence.sv
// Both forms of carrier_shaping under the period schedule
// ============================================================================
`default_nettype none

// ----------------------------------------------------------------------------
// Period schedule of baseband_path
// ----------------------------------------------------------------------------
// A shape strobe comes only with cycle 0, and the symbol cycle is never held
// for two cycles. Nothing else is assumed, so reset may come at any time.
module shaping_schedule (
    input  wire logic       clk,
    input  wire logic       shape_strobe,
    input  wire logic [8:0] cycle
);

    logic symbol_cycle_past = 1'b0;

    always_ff @(posedge clk)
        symbol_cycle_past <= cycle == 9'd2;

    always_comb begin
        if (shape_strobe)
            assume (cycle == 9'd0);
        if (symbol_cycle_past)
            assume (cycle != 9'd2);
    end

endmodule

// ----------------------------------------------------------------------------
// Gold and gate
// ----------------------------------------------------------------------------
`define SHAPING_FORM(NAME, UNIT)                                              \
module NAME (                                                                 \
    input  wire logic               clk,                                      \
    input  wire logic               reset,                                    \
    input  wire logic [8:0]         cycle,                                    \
    input  wire logic               shape_strobe,                             \
    input  wire logic [6:0]         shape_phase,                              \
    input  wire logic               symbol_tick,                              \
    input  wire logic               slot_boundary,                            \
    input  wire logic               symbol_valid,                             \
    input  wire logic [15:0]        symbol_dibit,                             \
    input  wire logic [7:0]         symbol_present,                           \
    input  wire logic [7:0]         carrier_pending,                          \
    input  wire logic [7:0]         carrier_enable,                           \
    input  wire logic [255:0]       carrier_frequency,                        \
    input  wire logic [127:0]       carrier_gain,                             \
    output logic [7:0]              carrier_taken,                            \
    output logic [255:0]            active_frequency,                         \
    output logic [7:0]              nco_restart,                              \
    output logic                    comb_valid,                               \
    output logic [2:0]              comb_carrier,                             \
    output logic signed [22:0]      comb_i,                                   \
    output logic signed [22:0]      comb_q                                    \
);                                                                            \
    shaping_schedule schedule (                                               \
        .clk (clk), .shape_strobe (shape_strobe), .cycle (cycle)              \
    );                                                                        \
                                                                              \
    UNIT shaping (.*);                                                        \
endmodule

`SHAPING_FORM(shaping_reference, carrier_shaping_reference)
`SHAPING_FORM(shaping_retimed, carrier_shaping)

`default_nettype wire
