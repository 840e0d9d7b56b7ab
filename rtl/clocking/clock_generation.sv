// ============================================================================
// clock_generation.sv
// Sample and Ethernet PLLs
// ============================================================================

module clock_generation (
    input  logic reference_clock,
    input  logic oscillator_clock,
`ifdef FLAGTAIL_SIM
    input  logic sim_clk_sample,
    input  logic sim_clk_dac,
    input  logic sim_clk_eth,
    input  logic sim_clk_ctl,
    input  logic sim_sample_pll_locked,
    input  logic sim_eth_pll_locked,
`endif
    output logic clk_sample,
    output logic clk_dac,
    output logic clk_eth,
    output logic clk_ctl,
    output logic sample_pll_locked,
    output logic eth_pll_locked
);

`ifdef FLAGTAIL_SIM

    // Testbench schedules every edge itself
    assign clk_sample        = sim_clk_sample;
    assign clk_dac           = sim_clk_dac;
    assign clk_eth           = sim_clk_eth;
    assign clk_ctl           = sim_clk_ctl;
    assign sample_pll_locked = sim_sample_pll_locked;
    assign eth_pll_locked    = sim_eth_pll_locked;

    logic unused;
    assign unused = reference_clock ^ oscillator_clock;

`else

    /* verilator lint_off PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Sample PLL, 40 MHz in, VCO 560 MHz
    // ------------------------------------------------------------------------

    // CLKOS is CLKOP delayed by 1.75 VCO periods of the 7 in one output
    // period (CPHASE one more, FPHASE 6 of 8), which is 90 degrees.
    (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "80", FREQUENCY_PIN_CLKOS = "80" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (2),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (7),
        .CLKOP_CPHASE    (3),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (7),
        .CLKOS_CPHASE    (4),
        .CLKOS_FPHASE    (6),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED")
    ) sample_pll (
        .CLKI         (reference_clock),
        .CLKFB        (clk_sample),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_sample),
        .CLKOS        (clk_dac),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (sample_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // Ethernet and control PLL, 25 MHz in, VCO 500 MHz
    // ------------------------------------------------------------------------

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "50" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (1),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (10),
        .CLKOS_CPHASE    (4),
        .CLKOS_FPHASE    (0),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED")
    ) eth_pll (
        .CLKI         (oscillator_clock),
        .CLKFB        (clk_eth),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_eth),
        .CLKOS        (clk_ctl),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (eth_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

`endif

endmodule
