// ============================================================================
// clock_monitor.sv
// Clock presence and frequency monitors in clk_ctl
// ============================================================================

module clock_monitor #(
    parameter int CTL_CYCLES_PER_WINDOW = 50,
    parameter int WINDOWS_PER_MEASURE   = 100
) (
    input  logic        clk_ctl,
    input  logic        reset_ctl,

    input  logic        reference_clock,
    input  logic        clk_sample,
    input  logic        clk_adc,
    input  logic        clk_eth_rx,
    input  logic        sample_pll_locked,
    input  logic        eth_pll_locked,

    output logic        reference_present,
    output logic        reference_frequency_ok,
    output logic        sample_present,
    output logic        sample_frequency_ok,
    output logic        adc_present,
    output logic        adc_frequency_ok,
    output logic        eth_rx_present,
    output logic        eth_rx_frequency_ok,
    output logic        sample_pll_locked_synced,
    output logic        eth_pll_locked_synced,
    output logic        measured,
    output logic [15:0] reference_count,
    output logic [15:0] sample_count,
    output logic [15:0] adc_count,
    output logic [15:0] eth_rx_count,

    output logic        reference_fault,
    output logic        adc_clock_fault,
    output logic        mute
);

    // ------------------------------------------------------------------------
    // Toggles in the monitored clocks
    // ------------------------------------------------------------------------

    logic reference_toggle;
    logic sample_toggle;
    logic adc_toggle;
    logic eth_rx_toggle;

    clock_toggle reference_divider (.clk(reference_clock), .toggle(reference_toggle));
    clock_toggle sample_divider    (.clk(clk_sample),      .toggle(sample_toggle));
    clock_toggle adc_divider       (.clk(clk_adc),         .toggle(adc_toggle));
    clock_toggle eth_rx_divider    (.clk(clk_eth_rx),      .toggle(eth_rx_toggle));

    cdc_sync #(.WIDTH(2)) lock_sync (
        .clk (clk_ctl),
        .in  ({sample_pll_locked, eth_pll_locked}),
        .out ({sample_pll_locked_synced, eth_pll_locked_synced})
    );

    // ------------------------------------------------------------------------
    // Windows of 1 us and 100 us
    // ------------------------------------------------------------------------

    logic [$clog2(CTL_CYCLES_PER_WINDOW)-1:0] window_cycle;
    logic [$clog2(WINDOWS_PER_MEASURE)-1:0]   window_index;
    logic                                     window_end;
    logic                                     measure_end;

    assign window_end  = window_cycle == ($bits(window_cycle))'(CTL_CYCLES_PER_WINDOW - 1);
    assign measure_end = window_end && window_index == ($bits(window_index))'(WINDOWS_PER_MEASURE - 1);

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl) begin
            window_cycle <= '0;
            window_index <= '0;
        end else if (window_end) begin
            window_cycle <= '0;
            window_index <= measure_end ? '0 : window_index + 1'b1;
        end else begin
            window_cycle <= window_cycle + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Meters
    // ------------------------------------------------------------------------

    // Transitions of a divide-by-eight toggle: 2 per 8 clock cycles. The
    // presence minimum is half the count of a 1 us window, the frequency
    // limits are 2% either side of the count of a 100 us window.
    logic [3:0] meter_measured;

    clock_meter #(.PRESENCE_MINIMUM(5), .FREQUENCY_LOW(980), .FREQUENCY_HIGH(1020)) reference_meter (
        .clk_ctl, .reset_ctl, .toggle(reference_toggle), .window_end, .measure_end,
        .present(reference_present), .frequency_ok(reference_frequency_ok),
        .measured(meter_measured[0]), .measured_count(reference_count)
    );

    clock_meter #(.PRESENCE_MINIMUM(10), .FREQUENCY_LOW(1960), .FREQUENCY_HIGH(2040)) sample_meter (
        .clk_ctl, .reset_ctl, .toggle(sample_toggle), .window_end, .measure_end,
        .present(sample_present), .frequency_ok(sample_frequency_ok),
        .measured(meter_measured[1]), .measured_count(sample_count)
    );

    clock_meter #(.PRESENCE_MINIMUM(10), .FREQUENCY_LOW(1960), .FREQUENCY_HIGH(2040)) adc_meter (
        .clk_ctl, .reset_ctl, .toggle(adc_toggle), .window_end, .measure_end,
        .present(adc_present), .frequency_ok(adc_frequency_ok),
        .measured(meter_measured[2]), .measured_count(adc_count)
    );

    clock_meter #(.PRESENCE_MINIMUM(15), .FREQUENCY_LOW(3063), .FREQUENCY_HIGH(3187)) eth_rx_meter (
        .clk_ctl, .reset_ctl, .toggle(eth_rx_toggle), .window_end, .measure_end,
        .present(eth_rx_present), .frequency_ok(eth_rx_frequency_ok),
        .measured(meter_measured[3]), .measured_count(eth_rx_count)
    );

    assign measured = &meter_measured;

    // ------------------------------------------------------------------------
    // Faults
    // ------------------------------------------------------------------------

    // A reference that went missing stays at fault until one whole 100 us
    // window has been present and within limits, because presence returns
    // within 1 us while the frequency window that saw the gap ends later.
    logic window_end_delayed;
    logic measure_end_delayed;
    logic reference_settling;
    logic reference_window_clean;

    always_ff @(posedge clk_ctl) begin
        window_end_delayed  <= window_end;
        measure_end_delayed <= measure_end;

        if (reset_ctl) begin
            reference_settling     <= 1'b0;
            reference_window_clean <= 1'b1;
        end else begin
            if (window_end_delayed && !reference_present) begin
                reference_settling     <= 1'b1;
                reference_window_clean <= 1'b0;
            end
            if (measure_end_delayed) begin
                if (reference_window_clean && reference_present && reference_frequency_ok)
                    reference_settling <= 1'b0;
                reference_window_clean <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_ctl) begin
        if (reset_ctl) begin
            reference_fault <= 1'b0;
            adc_clock_fault <= 1'b0;
            mute            <= 1'b1;
        end else begin
            reference_fault <= !reference_present || !reference_frequency_ok || reference_settling;
            adc_clock_fault <= !adc_present;
            mute            <= !reference_present || !reference_frequency_ok
                            || !sample_pll_locked_synced || !sample_present;
        end
    end

endmodule
