// ============================================================================
// carrier_settings.sv
// Shadow registers of the eight carriers of one path
// ============================================================================

module carrier_settings (
    input  logic           clk_sample,
    input  logic           reset_sample,

    input  logic           shadow_write,
    input  logic [2:0]     shadow_kind,
    input  logic [15:0]    shadow_address,
    input  logic [31:0]    shadow_data,
    input  logic           shadow_read,
    input  logic [15:0]    shadow_read_address,
    output logic [31:0]    shadow_read_data,

    input  logic [7:0]     carrier_taken,
    output logic [7:0]     carrier_pending,
    output logic [7:0]     carrier_enable,
    output logic [255:0]   carrier_frequency,
    output logic [127:0]   carrier_gain
);

    localparam logic [2:0] KIND_CARRIER = 3'd1;

    // Carrier c at offset 16c: control, frequency word, gain
    localparam logic [3:0] CONTROL   = 4'h0;
    localparam logic [3:0] FREQUENCY = 4'h4;
    localparam logic [3:0] GAIN      = 4'h8;

    logic       in_region;
    logic [2:0] carrier;

    assign in_region = shadow_write && shadow_kind == KIND_CARRIER && shadow_address[15:7] == '0;
    assign carrier   = shadow_address[6:4];

    // A control word write commits the carrier's staged frequency and gain,
    // so the shaping bank never takes a half-written set at a boundary
    always_ff @(posedge clk_sample) begin
        if (reset_sample) begin
            carrier_pending   <= '0;
            carrier_enable    <= '0;
            carrier_frequency <= '0;
            carrier_gain      <= '0;
        end else begin
            carrier_pending <= carrier_pending & ~carrier_taken;
            if (in_region) begin
                case (shadow_address[3:0])
                    CONTROL: begin
                        carrier_enable[carrier]  <= shadow_data[0];
                        carrier_pending[carrier] <= 1'b1;
                    end
                    FREQUENCY: carrier_frequency[32*carrier +: 32] <= shadow_data;
                    GAIN:      carrier_gain[16*carrier +: 16]      <= shadow_data[15:0];
                    default: ;
                endcase
            end
        end
    end

    // Read back one cycle after the request
    logic [2:0] read_carrier;

    assign read_carrier = shadow_read_address[6:4];

    always_ff @(posedge clk_sample) begin
        shadow_read_data <= '0;
        if (shadow_read && shadow_read_address[15:7] == '0) begin
            case (shadow_read_address[3:0])
                CONTROL:   shadow_read_data <= {30'd0, carrier_pending[read_carrier], carrier_enable[read_carrier]};
                FREQUENCY: shadow_read_data <= carrier_frequency[32*read_carrier +: 32];
                GAIN:      shadow_read_data <= {16'd0, carrier_gain[16*read_carrier +: 16]};
                default: ;
            endcase
        end
    end

endmodule
