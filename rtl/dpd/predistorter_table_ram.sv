// ============================================================================
// predistorter_table_ram.sv
// Gain-table RAM, 1024 x 18, datapath read and control port
// ============================================================================

module predistorter_table_ram (
    input  logic        clk_sample,
    input  logic [9:0]  read_address,
    output logic [17:0] read_data,

    input  logic        clk_ctl,
    input  logic        port_write,
    input  logic [9:0]  port_address,
    input  logic [17:0] port_write_data,
    output logic [17:0] port_read_data
);

    logic [17:0] contents [1024];

    // Zero, as the block RAM comes out of configuration, so that an unwritten
    // bank gives a known zero output in four-state simulation
    initial
        for (int entry = 0; entry < 1024; entry++)
            contents[entry] = '0;

    always_ff @(posedge clk_sample)
        read_data <= contents[read_address];

    always_ff @(posedge clk_ctl) begin
        if (port_write)
            contents[port_address] <= port_write_data;
        port_read_data <= contents[port_address];
    end

endmodule
