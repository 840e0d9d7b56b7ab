// ============================================================================
// ethernet_registers.sv
// MAC address, PHY control and frame counters
// ============================================================================

module ethernet_registers
    import ethernet_pkg::*;
(
    input  logic                   clk_eth,
    input  logic                   reset_eth,
    input  logic                   local_valid,
    input  logic                   local_write,
    input  logic [7:0]             local_address,
    input  logic [31:0]            local_data,
    output logic [31:0]            local_read_data,
    output logic                   local_error,

    input  logic [COUNTERS-1:0]    count_event,
    output logic [COUNTERS*32-1:0] counters,
    output logic [47:0]            own_mac,
    output logic                   phy_reset
);

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_eth) begin
        for (int index = 0; index < COUNTERS; index++) begin
            if (reset_eth)
                counters[index * 32 +: 32] <= '0;
            else if (count_event[index])
                counters[index * 32 +: 32] <= counters[index * 32 +: 32] + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [3:0] counter_index;
    logic       is_counter;

    assign counter_index = local_address[5:2];
    assign is_counter    = local_address[7:6] == 2'b01 && local_address[5:2] < 4'(COUNTERS);

    // Read data in two registered steps: a group of four counters, then the
    // word
    logic [127:0] counter_group;
    logic [511:0] counters_padded;

    assign counters_padded = 512'(counters);

    always_ff @(posedge clk_eth) begin
        counter_group   <= counters_padded[counter_index[3:2] * 128 +: 128];
        local_read_data <= '0;
        local_error     <= 1'b0;
        case (local_address)
            8'h00:   local_read_data <= {16'd0, own_mac[47:32]};
            8'h04:   local_read_data <= own_mac[31:0];
            8'h08:   local_read_data <= {31'd0, phy_reset};
            default: begin
                if (is_counter && !local_write)
                    local_read_data <= counter_group[counter_index[1:0] * 32 +: 32];
                else
                    local_error <= 1'b1;
            end
        endcase
    end

    always_ff @(posedge clk_eth) begin
        if (reset_eth) begin
            own_mac   <= MAC_DEFAULT;
            phy_reset <= 1'b0;
        end else if (local_valid && local_write) begin
            case (local_address)
                8'h00:   own_mac[47:32] <= local_data[15:0];
                8'h04:   own_mac[31:0]  <= local_data;
                8'h08:   phy_reset      <= local_data[0];
                default: ;
            endcase
        end
    end

endmodule
