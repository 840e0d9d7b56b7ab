// ============================================================================
// ethernet_pkg.sv
// Frame constants and CRC-32 of the Ethernet subsystem
// ============================================================================

package ethernet_pkg;

    // ------------------------------------------------------------------------
    // Frame format
    // ------------------------------------------------------------------------

    localparam logic [15:0] ETHERTYPE         = 16'h88B5;
    localparam logic [7:0]  VERSION           = 8'd1;
    localparam logic [7:0]  TYPE_SYMBOLS      = 8'h01;
    localparam logic [7:0]  TYPE_REQUEST      = 8'h02;
    localparam logic [7:0]  TYPE_RESPONSE     = 8'h03;
    localparam logic [7:0]  TYPE_STATUS       = 8'h04;

    localparam logic [7:0]  COMMAND_READ      = 8'h01;
    localparam logic [7:0]  COMMAND_WRITE     = 8'h02;

    localparam logic [7:0]  STATUS_DONE       = 8'h00;
    localparam logic [7:0]  STATUS_BUS_ERROR  = 8'h01;
    localparam logic [7:0]  STATUS_BAD        = 8'h02;
    localparam logic [7:0]  STATUS_TIMEOUT    = 8'h03;

    localparam int          OPERATIONS_MAX    = 128;
    localparam int          FRAME_MIN         = 64;
    localparam int          FRAME_MAX         = 1522;

    localparam logic [47:0] MAC_DEFAULT       = 48'h02_46_4C_54_44_00;

    // PHY hardware reset after power-up, 10 ms of clk_eth
    localparam int          PHY_RESET_PULSE_CYCLES = 1_250_000;

    // Counters in register and status-report order
    localparam int          COUNTERS          = 11;
    localparam int          COUNT_GOOD        = 0;
    localparam int          COUNT_FCS         = 1;
    localparam int          COUNT_RUNT        = 2;
    localparam int          COUNT_OVERSIZE    = 3;
    localparam int          COUNT_DROPPED     = 4;
    localparam int          COUNT_IGNORED     = 5;
    localparam int          COUNT_MALFORMED   = 6;
    localparam int          COUNT_SYMBOLS     = 7;
    localparam int          COUNT_REQUESTS    = 8;
    localparam int          COUNT_STATUS      = 9;
    localparam int          COUNT_SENT        = 10;

    // ------------------------------------------------------------------------
    // CRC-32
    // ------------------------------------------------------------------------

    // Remainder left by a good frame, FCS included, in the reflected form
    localparam logic [31:0] CRC_RESIDUE       = 32'hDEBB20E3;

    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc ^ {24'd0, data};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            value = (value >> 1) ^ (value[0] ? 32'hEDB88320 : 32'd0);
        return value;
    endfunction

endpackage
