// ============================================================================
// ethernet_subsystem.sv
// RGMII MAC, frame engine, register bridge and carrier FIFOs
// ============================================================================

module ethernet_subsystem
    import ethernet_pkg::*;
#(
    parameter int PHY_RESET_CYCLES = ethernet_pkg::PHY_RESET_PULSE_CYCLES
) (
    // RGMII
    input  logic                 clk_eth_rx,
    input  logic                 reset_eth_rx,
    input  logic                 rgmii_rx_control,
    input  logic [3:0]           rgmii_rx_data,
    input  logic                 clk_eth,
    input  logic                 reset_eth,
    output logic                 rgmii_tx_clock,
    output logic                 rgmii_tx_control,
    output logic [3:0]           rgmii_tx_data,
    input  logic                 reset_phy,
    output logic                 phy_reset_n,

    // Symbols to the transmit paths
    input  logic                 clk_sample,
    input  logic                 reset_sample,
    input  logic                 symbol_tick,
    input  logic [31:0]          symbol_count,
    output logic                 symbol_valid,
    output logic [1:0][7:0][1:0] symbol_dibit,
    output logic [1:0][7:0]      symbol_present,

    // Register bus master
    input  logic                 clk_ctl,
    input  logic                 reset_ctl,
    input  logic [15:0]          sample_epoch,
    output logic                 bridge_request_valid,
    input  logic                 bridge_request_ready,
    output logic                 bridge_request_write,
    output logic [23:0]          bridge_request_address,
    output logic [31:0]          bridge_request_data,
    input  logic                 bridge_response_valid,
    input  logic [31:0]          bridge_response_data,
    input  logic                 bridge_response_error,

    // MAC registers at 0x001000
    input  logic                 mac_request_valid,
    output logic                 mac_request_ready,
    input  logic                 mac_request_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]          mac_request_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]          mac_request_data,
    output logic                 mac_response_valid,
    output logic [31:0]          mac_response_data,
    output logic                 mac_response_error,

    // Carrier FIFO registers at path offset 0x0100
    input  logic                 fifo_request_valid,
    output logic                 fifo_request_ready,
    input  logic                 fifo_request_write,
    input  logic [23:0]          fifo_request_address,
    input  logic [31:0]          fifo_request_data,
    output logic                 fifo_response_valid,
    output logic [31:0]          fifo_response_data,
    output logic                 fifo_response_error
);

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------

    // Each block takes a copy of reset_eth, released one cycle after it, so
    // that no reset net spans the whole unit
    logic reset_receive;
    logic reset_mac_receive;
    logic reset_parser;
    logic reset_bridge;
    logic reset_mac_transmit;
    logic reset_crossing;
    logic reset_registers;
    logic reset_fifo;
    logic reset_fifo_registers;

    reset_leaf #(.STAGES(1)) receive_reset      (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_receive));
    reset_leaf #(.STAGES(1)) mac_receive_reset  (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_mac_receive));
    reset_leaf #(.STAGES(1)) parser_reset       (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_parser));
    reset_leaf #(.STAGES(1)) bridge_reset       (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_bridge));
    reset_leaf #(.STAGES(1)) mac_transmit_reset (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_mac_transmit));
    reset_leaf #(.STAGES(1)) crossing_reset     (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_crossing));
    reset_leaf #(.STAGES(1)) registers_reset    (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_registers));
    reset_leaf #(.STAGES(1)) fifo_reset         (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_fifo));
    reset_leaf #(.STAGES(1)) fifo_register_reset (.clk(clk_eth), .reset_in(reset_eth), .reset_out(reset_fifo_registers));

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------

    logic        rx_valid;
    logic [7:0]  rx_data;
    logic        rx_last;
    logic        rx_error;
    logic        rx_abort;
    logic        rx_cut;

    rgmii_receive receive_pins (
        .clk_eth_rx       (clk_eth_rx),
        .reset_eth_rx     (reset_eth_rx),
        .rgmii_rx_control (rgmii_rx_control),
        .rgmii_rx_data    (rgmii_rx_data),
        .clk_eth          (clk_eth),
        .reset_eth        (reset_receive),
        .rx_valid         (rx_valid),
        .rx_data          (rx_data),
        .rx_last          (rx_last),
        .rx_error         (rx_error),
        .rx_abort         (rx_abort),
        .rx_cut           (rx_cut)
    );

    logic        frame_available;
    logic [10:0] frame_length;
    logic [11:0] frame_base;
    logic [11:0] read_address;
    logic [7:0]  read_data;
    logic        frame_done;
    logic [COUNTERS-1:0] count_event;

    mac_receive receive_mac (
        .clk_eth         (clk_eth),
        .reset_eth       (reset_mac_receive),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_last         (rx_last),
        .rx_error        (rx_error),
        .rx_abort        (rx_abort),
        .rx_cut          (rx_cut),
        .frame_available (frame_available),
        .frame_length    (frame_length),
        .frame_base      (frame_base),
        .read_address    (read_address),
        .read_data       (read_data),
        .frame_done      (frame_done),
        .count_good      (count_event[COUNT_GOOD]),
        .count_fcs       (count_event[COUNT_FCS]),
        .count_runt      (count_event[COUNT_RUNT]),
        .count_oversize  (count_event[COUNT_OVERSIZE]),
        .count_dropped   (count_event[COUNT_DROPPED])
    );

    // ------------------------------------------------------------------------
    // Frame engine
    // ------------------------------------------------------------------------

    logic [47:0]            own_mac;
    logic [COUNTERS*32-1:0] counters;
    logic                   block_valid;
    logic                   block_ready;
    logic                   block_path;
    logic [2:0]             block_carrier;
    logic [15:0]            block_epoch;
    logic [31:0]            block_stamp;
    logic [7:0]             block_count;
    logic                   dibit_valid;
    logic                   dibit_ready;
    logic [1:0]             dibit_value;
    logic                   operation_valid;
    logic                   operation_write;
    logic [23:0]            operation_address;
    logic [31:0]            operation_data;
    logic                   result_valid;
    logic [7:0]             result_status;
    logic [31:0]            result_data;
    logic                   tx_busy;
    logic                   tx_write;
    logic [10:0]            tx_address;
    logic [7:0]             tx_data;
    logic                   tx_start;
    logic [10:0]            tx_length;

    frame_parser parser (
        .clk_eth           (clk_eth),
        .reset_eth         (reset_parser),
        .own_mac           (own_mac),
        .frame_available   (frame_available),
        .frame_length      (frame_length),
        .frame_base        (frame_base),
        .read_address      (read_address),
        .read_data         (read_data),
        .frame_done        (frame_done),
        .block_valid       (block_valid),
        .block_ready       (block_ready),
        .block_path        (block_path),
        .block_carrier     (block_carrier),
        .block_epoch       (block_epoch),
        .block_stamp       (block_stamp),
        .block_count       (block_count),
        .dibit_valid       (dibit_valid),
        .dibit_ready       (dibit_ready),
        .dibit_value       (dibit_value),
        .operation_valid   (operation_valid),
        .operation_write   (operation_write),
        .operation_address (operation_address),
        .operation_data    (operation_data),
        .result_valid      (result_valid),
        .result_status     (result_status),
        .result_data       (result_data),
        .tx_busy           (tx_busy),
        .tx_write          (tx_write),
        .tx_address        (tx_address),
        .tx_data           (tx_data),
        .tx_start          (tx_start),
        .tx_length         (tx_length),
        .status_counters   (counters),
        .count_ignored     (count_event[COUNT_IGNORED]),
        .count_malformed   (count_event[COUNT_MALFORMED]),
        .count_symbols     (count_event[COUNT_SYMBOLS]),
        .count_requests    (count_event[COUNT_REQUESTS]),
        .count_status      (count_event[COUNT_STATUS])
    );

    register_bridge bridge (
        .clk_eth           (clk_eth),
        .reset_eth         (reset_bridge),
        .operation_valid   (operation_valid),
        .operation_write   (operation_write),
        .operation_address (operation_address),
        .operation_data    (operation_data),
        .result_valid      (result_valid),
        .result_status     (result_status),
        .result_data       (result_data),
        .clk_ctl           (clk_ctl),
        .reset_ctl         (reset_ctl),
        .request_valid     (bridge_request_valid),
        .request_ready     (bridge_request_ready),
        .request_write     (bridge_request_write),
        .request_address   (bridge_request_address),
        .request_data      (bridge_request_data),
        .response_valid    (bridge_response_valid),
        .response_data     (bridge_response_data),
        .response_error    (bridge_response_error)
    );

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------

    mac_transmit transmit_mac (
        .clk_eth          (clk_eth),
        .reset_eth        (reset_mac_transmit),
        .tx_write         (tx_write),
        .tx_address       (tx_address),
        .tx_data          (tx_data),
        .tx_start         (tx_start),
        .tx_length        (tx_length),
        .tx_busy          (tx_busy),
        .count_sent       (count_event[COUNT_SENT]),
        .rgmii_tx_clock   (rgmii_tx_clock),
        .rgmii_tx_control (rgmii_tx_control),
        .rgmii_tx_data    (rgmii_tx_data)
    );

    // ------------------------------------------------------------------------
    // MAC registers
    // ------------------------------------------------------------------------

    logic        local_valid;
    logic        local_write;
    logic [7:0]  local_address;
    logic [31:0] local_data;
    logic [31:0] local_read_data;
    logic        local_error;
    logic        phy_reset;

    register_crossing #(.ADDRESS_BITS(8)) mac_crossing (
        .clk_ctl         (clk_ctl),
        .reset_ctl       (reset_ctl),
        .request_valid   (mac_request_valid),
        .request_ready   (mac_request_ready),
        .request_write   (mac_request_write),
        .request_address (mac_request_address[7:0]),
        .request_data    (mac_request_data),
        .response_valid  (mac_response_valid),
        .response_data   (mac_response_data),
        .response_error  (mac_response_error),
        .clk_local       (clk_eth),
        .reset_local     (reset_crossing),
        .local_valid     (local_valid),
        .local_write     (local_write),
        .local_address   (local_address),
        .local_data      (local_data),
        .local_read_data (local_read_data),
        .local_error     (local_error)
    );

    ethernet_registers registers (
        .clk_eth         (clk_eth),
        .reset_eth       (reset_registers),
        .local_valid     (local_valid),
        .local_write     (local_write),
        .local_address   (local_address),
        .local_data      (local_data),
        .local_read_data (local_read_data),
        .local_error     (local_error),
        .count_event     (count_event),
        .counters        (counters),
        .own_mac         (own_mac),
        .phy_reset       (phy_reset)
    );

    phy_reset_timer #(.PULSE_CYCLES(PHY_RESET_CYCLES)) phy_reset_pin (
        .clk_eth     (clk_eth),
        .reset_phy   (reset_phy),
        .phy_reset   (phy_reset),
        .phy_reset_n (phy_reset_n)
    );

    // ------------------------------------------------------------------------
    // Carrier FIFOs
    // ------------------------------------------------------------------------

    carrier_fifo fifo (
        .clk_eth             (clk_eth),
        .reset_eth           (reset_fifo),
        .reset_eth_registers (reset_fifo_registers),
        .block_valid         (block_valid),
        .block_ready         (block_ready),
        .block_path          (block_path),
        .block_carrier       (block_carrier),
        .block_epoch         (block_epoch),
        .block_stamp         (block_stamp),
        .block_count         (block_count),
        .dibit_valid         (dibit_valid),
        .dibit_ready         (dibit_ready),
        .dibit_value         (dibit_value),
        .clk_sample          (clk_sample),
        .reset_sample        (reset_sample),
        .symbol_tick         (symbol_tick),
        .symbol_count        (symbol_count),
        .symbol_valid        (symbol_valid),
        .symbol_dibit        (symbol_dibit),
        .symbol_present      (symbol_present),
        .clk_ctl             (clk_ctl),
        .reset_ctl           (reset_ctl),
        .sample_epoch        (sample_epoch),
        .request_valid       (fifo_request_valid),
        .request_ready       (fifo_request_ready),
        .request_write       (fifo_request_write),
        .request_address     (fifo_request_address),
        .request_data        (fifo_request_data),
        .response_valid      (fifo_response_valid),
        .response_data       (fifo_response_data),
        .response_error      (fifo_response_error)
    );

endmodule
