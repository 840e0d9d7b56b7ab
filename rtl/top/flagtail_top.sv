// ============================================================================
// flagtail_top.sv
// Two-path TETRA transmitter with predistortion, top level
// ============================================================================

module flagtail_top #(
    parameter int TAPS = 4
) (
    input  logic       reference_clock,
    input  logic       oscillator_clock,
    input  logic       board_reset_n,

    output logic [7:0] dac0_data,
    output logic       dac0_clock,
    output logic       dac0_frame,
    output logic       dac0_transmit_enable,
    output logic [7:0] dac1_data,
    output logic       dac1_clock,
    output logic       dac1_frame,
    output logic       dac1_transmit_enable,

    input  logic       adc_clock,
    input  logic       adc_frame,
    input  logic [6:0] adc_data,

    output logic       rgmii_tx_clock,
    output logic       rgmii_tx_control,
    output logic [3:0] rgmii_tx_data,
    input  logic       rgmii_rx_clock,
    input  logic       rgmii_rx_control,
    input  logic [3:0] rgmii_rx_data,
    output logic       mdio_clock,
    inout  wire        mdio_data,
    output logic       phy_reset_n,

    output logic       spi_clock,
    output logic       spi_mosi,
    input  logic       spi_miso,
    output logic       dac0_spi_select_n,
    output logic       dac1_spi_select_n,
    output logic       adc_spi_select_n,
    output logic       coupler_select
`ifdef FLAGTAIL_SIM
    ,
    input  logic       sim_clk_sample,
    input  logic       sim_clk_dac,
    input  logic       sim_clk_eth,
    input  logic       sim_clk_ctl,
    input  logic       sim_sample_pll_locked,
    input  logic       sim_eth_pll_locked
`endif
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk_sample;
    logic clk_dac;
    logic clk_eth;
    logic clk_ctl;
    logic clk_adc;
    logic clk_eth_rx;
    logic sample_pll_locked;
    logic eth_pll_locked;

    assign clk_adc    = adc_clock;
    assign clk_eth_rx = rgmii_rx_clock;

    clock_generation clocks (
        .reference_clock       (reference_clock),
        .oscillator_clock      (oscillator_clock),
`ifdef FLAGTAIL_SIM
        .sim_clk_sample        (sim_clk_sample),
        .sim_clk_dac           (sim_clk_dac),
        .sim_clk_eth           (sim_clk_eth),
        .sim_clk_ctl           (sim_clk_ctl),
        .sim_sample_pll_locked (sim_sample_pll_locked),
        .sim_eth_pll_locked    (sim_eth_pll_locked),
`endif
        .clk_sample            (clk_sample),
        .clk_dac               (clk_dac),
        .clk_eth               (clk_eth),
        .clk_ctl               (clk_ctl),
        .sample_pll_locked     (sample_pll_locked),
        .eth_pll_locked        (eth_pll_locked)
    );

    logic reset_sample;
    logic reset_adc;
    logic reset_eth;
    logic reset_eth_rx;
    logic reset_ctl;
    logic reference_fault;
    logic adc_clock_fault;
    logic hold_sample;
    logic hold_adc;
    logic hold_eth;
    logic hold_eth_rx;
    logic hold_ctl;
    logic control_reset_request;

    reset_controller resets (
        .board_reset_n     (board_reset_n),
        .sample_pll_locked (sample_pll_locked),
        .eth_pll_locked    (eth_pll_locked),
        .reference_fault   (reference_fault),
        .adc_clock_fault   (adc_clock_fault),
        .hold_sample       (hold_sample),
        .hold_adc          (hold_adc),
        .hold_eth          (hold_eth),
        .hold_eth_rx       (hold_eth_rx),
        .hold_ctl          (hold_ctl),
        .clk_sample        (clk_sample),
        .clk_adc           (clk_adc),
        .clk_eth           (clk_eth),
        .clk_eth_rx        (clk_eth_rx),
        .clk_ctl           (clk_ctl),
        .reset_sample      (reset_sample),
        .reset_adc         (reset_adc),
        .reset_eth         (reset_eth),
        .reset_eth_rx      (reset_eth_rx),
        .reset_ctl         (reset_ctl)
    );

    // Every unit of clk_sample and clk_eth takes its reset from a copy of its
    // own, released two cycles after the synchronizer. The transmit paths make
    // their copies inside.
    logic reset_sample_timing;
    logic reset_sample_control;
    logic reset_sample_ethernet;
    logic reset_sample_crossing;
    logic reset_sample_coupler;
    logic reset_sample_observation;
    logic reset_sample_slip;
    logic reset_eth_ethernet;

    reset_leaf sample_timing_reset      (.clk(clk_sample), .reset_in(reset_sample), .reset_out(reset_sample_timing));
    reset_leaf sample_control_reset     (.clk(clk_sample), .reset_in(reset_sample), .reset_out(reset_sample_control));
    reset_leaf sample_ethernet_reset    (.clk(clk_sample), .reset_in(reset_sample), .reset_out(reset_sample_ethernet));
    reset_leaf sample_crossing_reset    (.clk(clk_sample), .reset_in(reset_sample), .reset_out(reset_sample_crossing));
    reset_leaf sample_coupler_reset     (.clk(clk_sample), .reset_in(reset_sample), .reset_out(reset_sample_coupler));
    reset_leaf sample_observation_reset (.clk(clk_sample), .reset_in(reset_sample), .reset_out(reset_sample_observation));
    reset_leaf sample_slip_reset        (.clk(clk_sample), .reset_in(reset_sample), .reset_out(reset_sample_slip));
    reset_leaf #(.STAGES(1)) eth_ethernet_reset (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_eth_ethernet));

    // PHY reset from the board and the Ethernet PLL alone. The bench-clocked
    // build holds it for 10 us in place of 10 ms, to keep every case's
    // bring-up short.
    logic reset_phy;

    reset_sync phy_reset_sync (
        .clk       (clk_eth),
        .reset_in  (!board_reset_n || !eth_pll_locked),
        .reset_out (reset_phy)
    );

`ifdef FLAGTAIL_SIM
    localparam int PHY_RESET_CYCLES = 1_250;
`else
    localparam int PHY_RESET_CYCLES = ethernet_pkg::PHY_RESET_PULSE_CYCLES;
`endif

    control_reset_request control_reset (
        .clk_eth  (clk_eth),
        .reset_in (!board_reset_n || !eth_pll_locked),
        .request  (control_reset_request),
        .hold_ctl (hold_ctl)
    );

    // ========================================================================
    // Clock monitors
    // ========================================================================

    logic        reference_present;
    logic        reference_frequency_ok;
    logic        sample_present;
    logic        sample_frequency_ok;
    logic        adc_present;
    logic        adc_frequency_ok;
    logic        eth_rx_present;
    logic        eth_rx_frequency_ok;
    logic        sample_pll_locked_synced;
    logic        eth_pll_locked_synced;
    logic        monitors_measured;
    logic [15:0] reference_count;
    logic [15:0] sample_clock_count;
    logic [15:0] adc_count;
    logic [15:0] eth_rx_count;
    logic        mute;

    clock_monitor monitor (
        .clk_ctl                  (clk_ctl),
        .reset_ctl                (reset_ctl),
        .reference_clock          (reference_clock),
        .clk_sample               (clk_sample),
        .clk_adc                  (clk_adc),
        .clk_eth_rx               (clk_eth_rx),
        .sample_pll_locked        (sample_pll_locked),
        .eth_pll_locked           (eth_pll_locked),
        .reference_present        (reference_present),
        .reference_frequency_ok   (reference_frequency_ok),
        .sample_present           (sample_present),
        .sample_frequency_ok      (sample_frequency_ok),
        .adc_present              (adc_present),
        .adc_frequency_ok         (adc_frequency_ok),
        .eth_rx_present           (eth_rx_present),
        .eth_rx_frequency_ok      (eth_rx_frequency_ok),
        .sample_pll_locked_synced (sample_pll_locked_synced),
        .eth_pll_locked_synced    (eth_pll_locked_synced),
        .measured                 (monitors_measured),
        .reference_count          (reference_count),
        .sample_count             (sample_clock_count),
        .adc_count                (adc_count),
        .eth_rx_count             (eth_rx_count),
        .reference_fault          (reference_fault),
        .adc_clock_fault          (adc_clock_fault),
        .mute                     (mute)
    );

    // ========================================================================
    // Timebase
    // ========================================================================

    // The transmit paths keep their own copies, reset with this one
    logic        sample_strobe;
    logic        symbol_tick;
    logic [31:0] symbol_count;

    // Read by the testbench only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] sample_count;
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off PINCONNECTEMPTY */
    timebase timing (
        .clk           (clk_sample),
        .reset         (reset_sample_timing),
        .sample_strobe (sample_strobe),
        .sample_count  (sample_count),
        .shape_strobe  (),
        .shape_phase   (),
        .symbol_tick   (symbol_tick),
        .symbol_count  (symbol_count),
        .slot_boundary ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The control unit takes its counts from a copy of its own, released in
    // the same cycle, because the one above also serves the carrier FIFOs
    logic        control_sample_strobe;
    logic [47:0] control_sample_count;
    logic        control_slot_boundary;

    /* verilator lint_off PINCONNECTEMPTY */
    timebase control_timing (
        .clk           (clk_sample),
        .reset         (reset_sample_control),
        .sample_strobe (control_sample_strobe),
        .sample_count  (control_sample_count),
        .shape_strobe  (),
        .shape_phase   (),
        .symbol_tick   (),
        .symbol_count  (),
        .slot_boundary (control_slot_boundary)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Register bus and control
    // ========================================================================

    // Master 0 is the control core, master 1 the Ethernet bridge
    logic [1:0]        master_request_valid;
    logic [1:0]        master_request_ready;
    logic [1:0]        master_response_valid;
    logic [1:0]        master_request_write;
    logic [1:0][23:0]  master_request_address;
    logic [1:0][31:0]  master_request_data;
    logic [31:0]       master_response_data;
    logic              master_response_error;

    // Blocks in clk_ctl: system, clock monitors, SPI and MDIO, Ethernet MAC, core
    logic [4:0]        block_request_valid;
    logic [4:0]        block_request_ready;
    logic              block_request_write;
    logic              block_request_master;
    logic [23:0]       block_request_address;
    logic [31:0]       block_request_data;
    logic [4:0]        block_response_valid;
    logic [4:0][31:0]  block_response_data;
    logic [4:0]        block_response_error;

    logic [1:0]        fifo_request_valid;
    logic [1:0]        fifo_request_ready;
    logic [1:0]        fifo_request_write;
    logic [1:0][23:0]  fifo_request_address;
    logic [1:0][31:0]  fifo_request_data;
    logic [1:0]        fifo_response_valid;
    logic [1:0][31:0]  fifo_response_data;
    logic [1:0]        fifo_response_error;

    logic              observation_valid_ctl;
    logic              observation_valid_synced;
    logic              observation_fault_synced;
    logic              observation_slip_ctl;
    logic              adc_frame_error_ctl;
    logic [15:0]       sample_epoch;
    logic              bank_ready;

    logic [1:0]        table_write;
    logic [1:0]        table_bank;
    logic [1:0][1:0]   table_tap;
    logic [1:0][7:0]   table_entry;
    logic [1:0][17:0]  table_i;
    logic [1:0][17:0]  table_q;
    logic [1:0]        table_read;
    logic [1:0][17:0]  table_read_i;
    logic [1:0][17:0]  table_read_q;

    logic [1:0]        pulse_write;
    logic [1:0]        pulse_bank;
    logic [1:0][9:0]   pulse_index;
    logic [1:0][17:0]  pulse_i;
    logic [1:0][17:0]  pulse_q;

    logic [1:0]        table_bank_select;
    logic [1:0]        pulse_bank_select;
    logic              shadow_next_write;
    logic [2:0]        shadow_next_kind;

    // The block bits of the shadow address already name the path
    /* verilator lint_off UNUSEDSIGNAL */
    logic              shadow_next_path;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [23:0]       shadow_next_address;
    logic [31:0]       shadow_next_data;
    logic              control_shadow_read;
    logic [23:0]       control_shadow_read_address;
    logic [31:0]       shadow_read_data;

    // Event records are read by the testbench through the hierarchy
    /* verilator lint_off UNUSEDSIGNAL */
    logic              record_valid;
    logic [108:0]      record;
    /* verilator lint_on UNUSEDSIGNAL */

    // Targets held by the adaptation loop
    logic [2:0]        loop_guard;
    logic              loop_guard_refused;

    control #(.TAPS(TAPS), .BLOCKS(5), .SHADOW_READ_LATENCY(8)) control_unit (
        .clk_ctl                (clk_ctl),
        .reset_ctl              (reset_ctl),
        .master_request_valid   (master_request_valid),
        .master_request_ready   (master_request_ready),
        .master_request_write   (master_request_write),
        .master_request_address (master_request_address),
        .master_request_data    (master_request_data),
        .master_response_valid  (master_response_valid),
        .master_response_data   (master_response_data),
        .master_response_error  (master_response_error),
        .block_request_valid    (block_request_valid),
        .block_request_ready    (block_request_ready),
        .block_request_write    (block_request_write),
        .block_request_master   (block_request_master),
        .block_request_address  (block_request_address),
        .block_request_data     (block_request_data),
        .block_response_valid   (block_response_valid),
        .block_response_data    (block_response_data),
        .block_response_error   (block_response_error),
        .block_available        (5'b11111),
        .guard                  (loop_guard),
        .guard_refused          (loop_guard_refused),
        .fifo_request_valid     (fifo_request_valid),
        .fifo_request_ready     (fifo_request_ready),
        .fifo_request_write     (fifo_request_write),
        .fifo_request_address   (fifo_request_address),
        .fifo_request_data      (fifo_request_data),
        .fifo_response_valid    (fifo_response_valid),
        .fifo_response_data     (fifo_response_data),
        .fifo_response_error    (fifo_response_error),
        .observation_valid      (observation_valid_ctl),
        .slip                   (observation_slip_ctl),
        .sample_epoch           (sample_epoch),
        .bank_ready             (bank_ready),
        .table_write            (table_write),
        .table_bank             (table_bank),
        .table_tap              (table_tap),
        .table_entry            (table_entry),
        .table_i                (table_i),
        .table_q                (table_q),
        .table_read             (table_read),
        .table_read_i           (table_read_i),
        .table_read_q           (table_read_q),
        .pulse_write            (pulse_write),
        .pulse_bank             (pulse_bank),
        .pulse_index            (pulse_index),
        .pulse_i                (pulse_i),
        .pulse_q                (pulse_q),
        .clk_sample             (clk_sample),
        .reset_sample           (reset_sample_control),
        .sample_strobe          (control_sample_strobe),
        .sample_count           (control_sample_count),
        .slot_boundary          (control_slot_boundary),
        .table_bank_select      (table_bank_select),
        .pulse_bank_select      (pulse_bank_select),
        // The units take their shadow writes from copies of their own
        /* verilator lint_off PINCONNECTEMPTY */
        .shadow_write           (),
        .shadow_kind            (),
        .shadow_path            (),
        .shadow_address         (),
        .shadow_data            (),
        /* verilator lint_on PINCONNECTEMPTY */
        .shadow_next_write      (shadow_next_write),
        .shadow_next_kind       (shadow_next_kind),
        .shadow_next_path       (shadow_next_path),
        .shadow_next_address    (shadow_next_address),
        .shadow_next_data       (shadow_next_data),
        .shadow_read            (control_shadow_read),
        .shadow_read_address    (control_shadow_read_address),
        .shadow_read_data       (shadow_read_data),
        .record_valid           (record_valid),
        .record                 (record)
    );

    // ------------------------------------------------------------------------
    // System and clock monitor blocks share one slave
    // ------------------------------------------------------------------------

    // The bus has one request outstanding, so the block of the accepted
    // request is enough to steer the response
    logic        system_request_valid;
    logic        system_request_ready;
    logic        system_response_valid;
    logic [31:0] system_response_data;
    logic        system_response_error;
    logic        system_block;
    logic [1:0]  transmit_enable;

    logic        coupler_changed;

    assign system_request_valid = block_request_valid[0] || block_request_valid[1];

    always_ff @(posedge clk_ctl) begin
        if (system_request_valid && system_request_ready)
            system_block <= block_request_valid[1];
    end

    system_registers system_block_registers (
        .clk_ctl                (clk_ctl),
        .reset_ctl              (reset_ctl),
        .request_valid          (system_request_valid),
        .request_ready          (system_request_ready),
        .request_write          (block_request_write),
        .request_address        (block_request_address),
        .request_data           (block_request_data),
        .response_valid         (system_response_valid),
        .response_data          (system_response_data),
        .response_error         (system_response_error),
        .reset_sample           (reset_sample),
        .reset_adc              (reset_adc),
        .reset_eth              (reset_eth),
        .reset_eth_rx           (reset_eth_rx),
        .hold_sample            (hold_sample),
        .hold_adc               (hold_adc),
        .hold_eth               (hold_eth),
        .hold_eth_rx            (hold_eth_rx),
        .control_reset_request  (control_reset_request),
        .coupler_select         (coupler_select),
        .coupler_changed        (coupler_changed),
        .reference_present      (reference_present),
        .reference_frequency_ok (reference_frequency_ok),
        .sample_present         (sample_present),
        .sample_frequency_ok    (sample_frequency_ok),
        .adc_present            (adc_present),
        .adc_frequency_ok       (adc_frequency_ok),
        .eth_rx_present         (eth_rx_present),
        .eth_rx_frequency_ok    (eth_rx_frequency_ok),
        .sample_pll_locked      (sample_pll_locked_synced),
        .eth_pll_locked         (eth_pll_locked_synced),
        .measured               (monitors_measured),
        .reference_count        (reference_count),
        .sample_count           (sample_clock_count),
        .adc_count              (adc_count),
        .eth_rx_count           (eth_rx_count),
        .mute                   (mute),
        .bank_ready             (bank_ready),
        .observation_valid      (observation_valid_synced),
        .observation_fault      (observation_fault_synced),
        .observation_slip       (observation_slip_ctl),
        .adc_frame_error        (adc_frame_error_ctl),
        .transmit_enable        (transmit_enable)
    );

    assign block_request_ready[1:0]  = {2{system_request_ready}};
    assign block_response_valid[0]   = system_response_valid && !system_block;
    assign block_response_valid[1]   = system_response_valid && system_block;
    assign block_response_data[0]    = system_response_data;
    assign block_response_data[1]    = system_response_data;
    assign block_response_error[1:0] = {2{system_response_error}};

    // The pins fall with the Ethernet PLL lock even if clk_ctl stops
    assign dac0_transmit_enable = transmit_enable[0] && eth_pll_locked;
    assign dac1_transmit_enable = transmit_enable[1] && eth_pll_locked;

    // ------------------------------------------------------------------------
    // SPI and MDIO masters share one slave
    // ------------------------------------------------------------------------

    // Address bit 7 selects the MDIO registers at 0x000280
    logic        mdio_selected;
    logic        spi_request_ready;
    logic        spi_response_valid;
    logic [31:0] spi_response_data;
    logic        spi_response_error;
    logic        mdio_request_ready;
    logic        mdio_response_valid;
    logic [31:0] mdio_response_data;
    logic        mdio_response_error;
    logic [2:0]  spi_select_n;
    logic        mdio_out;
    logic        mdio_enable;

    assign mdio_selected = block_request_address[7];

    spi_master spi (
        .clk_ctl         (clk_ctl),
        .reset_ctl       (reset_ctl),
        .request_valid   (block_request_valid[2] && !mdio_selected),
        .request_ready   (spi_request_ready),
        .request_write   (block_request_write),
        .request_address (block_request_address),
        .request_data    (block_request_data),
        .response_valid  (spi_response_valid),
        .response_data   (spi_response_data),
        .response_error  (spi_response_error),
        .spi_clock       (spi_clock),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_select_n    (spi_select_n)
    );

    assign dac0_spi_select_n = spi_select_n[0];
    assign dac1_spi_select_n = spi_select_n[1];
    assign adc_spi_select_n  = spi_select_n[2];

    mdio_master mdio (
        .clk_ctl         (clk_ctl),
        .reset_ctl       (reset_ctl),
        .request_valid   (block_request_valid[2] && mdio_selected),
        .request_ready   (mdio_request_ready),
        .request_write   (block_request_write),
        .request_address (block_request_address),
        .request_data    (block_request_data),
        .response_valid  (mdio_response_valid),
        .response_data   (mdio_response_data),
        .response_error  (mdio_response_error),
        .mdio_clock      (mdio_clock),
        .mdio_out        (mdio_out),
        .mdio_enable     (mdio_enable),
        .mdio_in         (mdio_data)
    );

    assign mdio_data = mdio_enable ? mdio_out : 1'bz;

    assign block_request_ready[2]  = mdio_selected ? mdio_request_ready : spi_request_ready;
    assign block_response_valid[2] = spi_response_valid || mdio_response_valid;
    assign block_response_data[2]  = mdio_response_valid ? mdio_response_data : spi_response_data;
    assign block_response_error[2] = mdio_response_valid ? mdio_response_error : spi_response_error;

    // ------------------------------------------------------------------------
    // Control core
    // ------------------------------------------------------------------------

    control_core core (
        .clk_ctl               (clk_ctl),
        .reset_ctl             (reset_ctl),
        .request_valid         (master_request_valid[0]),
        .request_ready         (master_request_ready[0]),
        .request_write         (master_request_write[0]),
        .request_address       (master_request_address[0]),
        .request_data          (master_request_data[0]),
        .response_valid        (master_response_valid[0]),
        .response_data         (master_response_data),
        .response_error        (master_response_error),
        .block_request_valid   (block_request_valid[4]),
        .block_request_ready   (block_request_ready[4]),
        .block_request_write   (block_request_write),
        .block_request_master  (block_request_master),
        .block_request_address (block_request_address),
        .block_request_data    (block_request_data),
        .block_response_valid  (block_response_valid[4]),
        .block_response_data   (block_response_data[4]),
        .block_response_error  (block_response_error[4]),
        .guard                 (loop_guard),
        .guard_refused         (loop_guard_refused)
    );

    // ========================================================================
    // Ethernet and carrier FIFOs
    // ========================================================================

    logic                 symbol_valid;
    logic [1:0][7:0][1:0] symbol_dibit;
    logic [1:0][7:0]      symbol_present;

    // Both paths' FIFO windows share one slave of the Ethernet unit
    logic        carrier_request_valid;
    logic        carrier_request_ready;
    logic        carrier_response_valid;
    logic [31:0] carrier_response_data;
    logic        carrier_response_error;
    logic        carrier_path;

    assign carrier_request_valid = |fifo_request_valid;

    always_ff @(posedge clk_ctl) begin
        if (carrier_request_valid && carrier_request_ready)
            carrier_path <= fifo_request_valid[1];
    end

    assign fifo_request_ready     = {2{carrier_request_ready}};
    assign fifo_response_valid[0] = carrier_response_valid && !carrier_path;
    assign fifo_response_valid[1] = carrier_response_valid && carrier_path;
    assign fifo_response_data     = {2{carrier_response_data}};
    assign fifo_response_error    = {2{carrier_response_error}};

    ethernet_subsystem #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) ethernet (
        .clk_eth_rx             (clk_eth_rx),
        .reset_eth_rx           (reset_eth_rx),
        .rgmii_rx_control       (rgmii_rx_control),
        .rgmii_rx_data          (rgmii_rx_data),
        .clk_eth                (clk_eth),
        .reset_eth              (reset_eth_ethernet),
        .rgmii_tx_clock         (rgmii_tx_clock),
        .rgmii_tx_control       (rgmii_tx_control),
        .rgmii_tx_data          (rgmii_tx_data),
        .reset_phy              (reset_phy),
        .phy_reset_n            (phy_reset_n),
        .clk_sample             (clk_sample),
        .reset_sample           (reset_sample_ethernet),
        .symbol_tick            (symbol_tick),
        .symbol_count           (symbol_count),
        .symbol_valid           (symbol_valid),
        .symbol_dibit           (symbol_dibit),
        .symbol_present         (symbol_present),
        .clk_ctl                (clk_ctl),
        .reset_ctl              (reset_ctl),
        .sample_epoch           (sample_epoch),
        .bridge_request_valid   (master_request_valid[1]),
        .bridge_request_ready   (master_request_ready[1]),
        .bridge_request_write   (master_request_write[1]),
        .bridge_request_address (master_request_address[1]),
        .bridge_request_data    (master_request_data[1]),
        .bridge_response_valid  (master_response_valid[1]),
        .bridge_response_data   (master_response_data),
        .bridge_response_error  (master_response_error),
        .mac_request_valid      (block_request_valid[3]),
        .mac_request_ready      (block_request_ready[3]),
        .mac_request_write      (block_request_write),
        .mac_request_address    (block_request_address),
        .mac_request_data       (block_request_data),
        .mac_response_valid     (block_response_valid[3]),
        .mac_response_data      (block_response_data[3]),
        .mac_response_error     (block_response_error[3]),
        .fifo_request_valid     (carrier_request_valid),
        .fifo_request_ready     (carrier_request_ready),
        .fifo_request_write     (|(fifo_request_valid & fifo_request_write)),
        .fifo_request_address   (fifo_request_valid[1] ? fifo_request_address[1] : fifo_request_address[0]),
        .fifo_request_data      (fifo_request_valid[1] ? fifo_request_data[1] : fifo_request_data[0]),
        .fifo_response_valid    (carrier_response_valid),
        .fifo_response_data     (carrier_response_data),
        .fifo_response_error    (carrier_response_error)
    );

    // ========================================================================
    // Transmit paths
    // ========================================================================

    logic [1:0][7:0]  dac_data;
    logic [1:0]       dac_clock;
    logic [1:0]       dac_frame;
    logic [1:0][31:0] path_read_data;
    logic [1:0]       reference_valid;
    logic [1:0][17:0] reference_u_i;
    logic [1:0][17:0] reference_u_q;
    logic [1:0][15:0] reference_x_i;
    logic [1:0][15:0] reference_x_q;

    for (genvar path = 0; path < 2; path++) begin : gen_path
        logic        reset_shadow;
        logic        shadow_write;
        logic [15:0] shadow_address;
        logic [31:0] shadow_data;

        reset_leaf shadow_reset (.clk(clk_sample), .reset_in(reset_sample), .reset_out(reset_shadow));

        // Read requests pass one register beside the path as well
        logic        shadow_read;
        logic [15:0] shadow_read_address;

        (* keep *) always_ff @(posedge clk_sample) begin
            if (reset_shadow) begin
                shadow_read         <= 1'b0;
                shadow_read_address <= '0;
            end else begin
                shadow_read <= control_shadow_read && control_shadow_read_address[23:16] == 8'(path + 1);
                if (control_shadow_read)
                    shadow_read_address <= control_shadow_read_address[15:0];
            end
        end

        // Carrier register strobes, decoded from the write one cycle ahead
        logic [23:0] carrier_select_next;
        logic [23:0] carrier_write_select;

        carrier_write_decode carrier_decode (
            .write   (shadow_next_write && shadow_next_address[23:16] == 8'(path + 1)),
            .kind    (shadow_next_kind),
            .address (shadow_next_address[15:0]),
            .select  (carrier_select_next)
        );

        (* keep *) always_ff @(posedge clk_sample) begin
            if (reset_shadow)
                carrier_write_select <= '0;
            else
                carrier_write_select <= carrier_select_next;
        end

        shadow_copy #(.ADDRESS_BITS(16)) shadow (
            .clk_sample     (clk_sample),
            .reset_sample   (reset_shadow),
            .next_write     (shadow_next_write && shadow_next_address[23:16] == 8'(path + 1)),
            .next_kind      (shadow_next_kind),
            .next_address   (shadow_next_address[15:0]),
            .next_data      (shadow_next_data),
            .shadow_write   (shadow_write),
            /* verilator lint_off PINCONNECTEMPTY */
            .shadow_kind    (),
            /* verilator lint_on PINCONNECTEMPTY */
            .shadow_address (shadow_address),
            .shadow_data    (shadow_data)
        );

        transmit_path #(.TAPS(TAPS)) chain (
            .clk_sample          (clk_sample),
            .clk_dac             (clk_dac),
            .reset_sample        (reset_sample),
            .symbol_valid        (symbol_valid),
            .symbol_dibit        (symbol_dibit[path]),
            .symbol_present      (symbol_present[path]),
            .shadow_write        (shadow_write),
            .shadow_address      (shadow_address),
            .shadow_data         (shadow_data),
            .carrier_write_select (carrier_write_select),
            .shadow_read         (shadow_read),
            .shadow_read_address (shadow_read_address),
            .shadow_read_data    (path_read_data[path]),
            .table_bank_select   (table_bank_select[path]),
            .pulse_bank_select   (pulse_bank_select[path]),
            .clk_ctl             (clk_ctl),
            .reset_ctl           (reset_ctl),
            .table_write         (table_write[path]),
            .table_read          (table_read[path]),
            .table_bank          (table_bank[path]),
            .table_tap           (table_tap[path]),
            .table_entry         (table_entry[path]),
            .table_i             (table_i[path]),
            .table_q             (table_q[path]),
            .table_read_i        (table_read_i[path]),
            .table_read_q        (table_read_q[path]),
            .pulse_write         (pulse_write[path]),
            .pulse_bank          (pulse_bank[path]),
            .pulse_index         (pulse_index[path]),
            .pulse_i             (pulse_i[path]),
            .pulse_q             (pulse_q[path]),
            .reference_valid     (reference_valid[path]),
            .reference_u_i       (reference_u_i[path]),
            .reference_u_q       (reference_u_q[path]),
            .reference_x_i       (reference_x_i[path]),
            .reference_x_q       (reference_x_q[path]),
            .dac_data            (dac_data[path]),
            .dac_clock           (dac_clock[path]),
            .dac_frame           (dac_frame[path])
        );
    end

    assign {dac1_data, dac0_data}   = dac_data;
    assign {dac1_clock, dac0_clock} = dac_clock;
    assign {dac1_frame, dac0_frame} = dac_frame;

    // ========================================================================
    // Observation capture and crossing
    // ========================================================================

    logic        adc_word_valid;
    logic [13:0] adc_word;
    logic        adc_aligned;
    logic        adc_frame_error;

    adc_capture capture (
        .clk_adc     (clk_adc),
        .reset_adc   (reset_adc),
        .adc_data    (adc_data),
        .adc_frame   (adc_frame),
        .word_valid  (adc_word_valid),
        .word        (adc_word),
        .aligned     (adc_aligned),
        .frame_error (adc_frame_error)
    );

    logic        observation_strobe;
    logic [13:0] observation_sample;
    logic [3:0]  observation_count;
    logic        observation_valid;
    logic        observation_restart;
    logic        observation_slip;
    logic        observation_fault;

    // Slips are counted in clk_ctl, this count is for the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] slip_total;
    /* verilator lint_on UNUSEDSIGNAL */

    observation_crossing crossing (
        .clk_adc             (clk_adc),
        .reset_adc           (reset_adc),
        .write_valid         (adc_word_valid),
        .write_sample        (adc_word),
        .write_aligned       (adc_aligned),
        .clk_sample          (clk_sample),
        .reset_sample        (reset_sample_crossing),
        .observation_strobe  (observation_strobe),
        .observation_sample  (observation_sample),
        .observation_count   (observation_count),
        .observation_valid   (observation_valid),
        .observation_restart (observation_restart),
        .observation_slip    (observation_slip),
        .observation_fault   (observation_fault),
        .slip_total          (slip_total)
    );

    // ------------------------------------------------------------------------
    // Observation receiver, alignment, capture and correlator
    // ------------------------------------------------------------------------

    logic [31:0] observation_read_data;
    logic        coupler_changed_sample;

    // Coupler switch into the capture block
    cdc_pulse coupler_changed_crossing (
        .source_clk   (clk_ctl),
        .source_reset (reset_ctl),
        .source_pulse (coupler_changed),
        .dest_clk     (clk_sample),
        .dest_reset   (reset_sample_coupler),
        .dest_pulse   (coupler_changed_sample)
    );

    logic        observation_shadow_write;
    logic [2:0]  observation_shadow_kind;
    logic [23:0] observation_shadow_address;
    logic [31:0] observation_shadow_data;

    shadow_copy #(.ADDRESS_BITS(24)) observation_shadow (
        .clk_sample     (clk_sample),
        .reset_sample   (reset_sample_observation),
        .next_write     (shadow_next_write),
        .next_kind      (shadow_next_kind),
        .next_address   (shadow_next_address),
        .next_data      (shadow_next_data),
        .shadow_write   (observation_shadow_write),
        .shadow_kind    (observation_shadow_kind),
        .shadow_address (observation_shadow_address),
        .shadow_data    (observation_shadow_data)
    );

    // Read requests take two registers to the observation path, which lies
    // across the device from the control unit
    logic        observation_read_early;
    logic [23:0] observation_read_address_early;
    logic        observation_shadow_read;
    logic [23:0] observation_shadow_read_address;

    (* keep *) always_ff @(posedge clk_sample) begin
        if (reset_sample_observation) begin
            observation_read_early          <= 1'b0;
            observation_read_address_early  <= '0;
            observation_shadow_read         <= 1'b0;
            observation_shadow_read_address <= '0;
        end else begin
            observation_read_early  <= control_shadow_read;
            observation_shadow_read <= observation_read_early;
            if (control_shadow_read)
                observation_read_address_early <= control_shadow_read_address;
            if (observation_read_early)
                observation_shadow_read_address <= observation_read_address_early;
        end
    end

    observation_path #(.TAPS(TAPS)) observation (
        .clk_sample          (clk_sample),
        .reset_sample        (reset_sample_observation),
        .sample_strobe       (sample_strobe),
        .observation_strobe  (observation_strobe),
        .observation_sample  (observation_sample),
        .observation_count   (observation_count),
        .observation_restart (observation_restart),
        .coupler_changed     (coupler_changed_sample),
        .observation_valid   (observation_valid),
        .observation_slip    (observation_slip),
        .reference_valid     (reference_valid),
        .reference_u_i       (reference_u_i),
        .reference_u_q       (reference_u_q),
        .reference_x_i       (reference_x_i),
        .reference_x_q       (reference_x_q),
        .shadow_write        (observation_shadow_write),
        .shadow_kind         (observation_shadow_kind),
        .shadow_address      (observation_shadow_address),
        .shadow_data         (observation_shadow_data),
        .shadow_read         (observation_shadow_read),
        .shadow_read_address (observation_shadow_read_address),
        .shadow_read_data    (observation_read_data)
    );

    // Shadow reads answer eight cycles later from the observation path and
    // three from a transmit path. The request is registered beside each unit,
    // twice for the observation path, whose capture block answers four cycles
    // after its strobe, and whose answer is registered once more beside it;
    // every answer is registered here on the way back to the read bridge,
    // whose read latency allows for the longest. The units hold their answer
    // until the next read.
    logic [31:0] observation_read_held;

    (* keep *) always_ff @(posedge clk_sample)
        observation_read_held <= observation_read_data;

    logic [7:0] read_block;

    always_ff @(posedge clk_sample)
        read_block <= control_shadow_read_address[23:16];

    always_ff @(posedge clk_sample) begin
        case (read_block)
            8'h01:   shadow_read_data <= path_read_data[0];
            8'h02:   shadow_read_data <= path_read_data[1];
            8'h03,
            8'h04:   shadow_read_data <= observation_read_held;
            default: shadow_read_data <= '0;
        endcase
    end

    // A restart changes the latency as a slip does
    cdc_sync #(.WIDTH(2)) observation_status_sync (
        .clk (clk_ctl),
        .in  ({observation_fault, observation_valid}),
        .out ({observation_fault_synced, observation_valid_synced})
    );

    cdc_pulse observation_slip_crossing (
        .source_clk   (clk_sample),
        .source_reset (reset_sample_slip),
        .source_pulse (observation_slip || observation_restart),
        .dest_clk     (clk_ctl),
        .dest_reset   (reset_ctl),
        .dest_pulse   (observation_slip_ctl)
    );

    assign observation_valid_ctl = observation_valid_synced && adc_present;

    cdc_pulse frame_error_crossing (
        .source_clk   (clk_adc),
        .source_reset (reset_adc),
        .source_pulse (adc_frame_error),
        .dest_clk     (clk_ctl),
        .dest_reset   (reset_ctl),
        .dest_pulse   (adc_frame_error_ctl)
    );

endmodule
