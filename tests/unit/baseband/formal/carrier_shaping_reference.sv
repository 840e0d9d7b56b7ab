// ============================================================================
// carrier_shaping_reference.sv
// carrier_shaping before its settings enables were registered
// ============================================================================
`default_nettype none

module carrier_shaping_reference (
    input  wire logic               clk,
    input  wire logic               reset,
    input  wire logic [8:0]         cycle,
    input  wire logic               shape_strobe,
    input  wire logic [6:0]         shape_phase,
    input  wire logic               symbol_tick,
    input  wire logic               slot_boundary,

    input  wire logic               symbol_valid,
    input  wire logic [15:0]        symbol_dibit,
    input  wire logic [7:0]         symbol_present,

    input  wire logic [7:0]         carrier_pending,
    input  wire logic [7:0]         carrier_enable,
    input  wire logic [255:0]       carrier_frequency,
    input  wire logic [127:0]       carrier_gain,
    output logic [7:0]              carrier_taken,

    output logic [255:0]            active_frequency,
    output logic [7:0]              nco_restart,
    output logic                    comb_valid,
    output logic [2:0]              comb_carrier,
    output logic signed [22:0]      comb_i,
    output logic signed [22:0]      comb_q
);

    localparam int SYMBOL_CYCLE = 3;
    localparam int MAC_FIRST = SYMBOL_CYCLE + 2;
    localparam int MAC_STEPS = 264;
    localparam int DRAIN_SYMBOLS = 20;
    localparam logic signed [17:0] INVERSE_ROOT2 = 18'sd46341;

    // ------------------------------------------------------------------------
    // Tick capture
    // ------------------------------------------------------------------------
    logic       tick_seen, boundary_seen;
    logic [7:0] pending_seen;
    logic [6:0] phase;

    always_ff @(posedge clk) begin
        if (reset) begin
            tick_seen     <= 1'b0;
            boundary_seen <= 1'b0;
            pending_seen  <= '0;
            phase         <= '0;
        end else if (shape_strobe) begin
            tick_seen     <= symbol_tick;
            boundary_seen <= slot_boundary;
            pending_seen  <= carrier_pending;
            phase         <= shape_phase;
        end
    end

    logic symbol_step;

    always_ff @(posedge clk) begin
        if (reset)
            symbol_step <= 1'b0;
        else
            symbol_step <= tick_seen && cycle == 9'(SYMBOL_CYCLE - 1);
    end

    // ------------------------------------------------------------------------
    // Carrier control and mapper
    // ------------------------------------------------------------------------
    logic [7:0]  slot_position;
    logic [7:0]  position_now;
    logic [7:0]  play_mode, armed, restart_armed;
    logic [7:0]  active_enable, next_enable;
    logic [31:0] next_frequency [8];
    logic [15:0] active_gain [8], next_gain [8];
    logic [2:0]  symbol_phase [8];

    assign position_now = boundary_seen ? 8'd0 : slot_position;

    function automatic logic [2:0] phase_step(input logic [1:0] dibit);
        case (dibit)
            2'b00:   return 3'd1;
            2'b01:   return 3'd3;
            2'b10:   return 3'd7;
            default: return 3'd5;
        endcase
    endfunction

    logic [7:0] take, apply, mode_now, play;
    logic [2:0] advanced [8];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            take[c]     = boundary_seen && pending_seen[c];
            apply[c]    = armed[c] && position_now == 8'(DRAIN_SYMBOLS);
            mode_now[c] = boundary_seen ? !(take[c] || armed[c]) : play_mode[c];
            play[c]     = mode_now[c] && active_enable[c] && symbol_valid && symbol_present[c];
            advanced[c] = symbol_phase[c] + phase_step(symbol_dibit[2*c +: 2]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_position <= '0;
            play_mode     <= '0;
            armed         <= '0;
            restart_armed <= '0;
            nco_restart   <= '0;
            carrier_taken <= '0;
            active_enable <= '0;
            next_enable   <= '0;
            for (int c = 0; c < 8; c++) begin
                active_frequency[32*c +: 32] <= '0;
                next_frequency[c] <= '0;
                active_gain[c]    <= '0;
                next_gain[c]      <= '0;
                symbol_phase[c]   <= '0;
            end
        end else begin
            carrier_taken <= '0;

            if (symbol_step) begin
                slot_position <= position_now + 8'd1;
                for (int c = 0; c < 8; c++) begin
                    // Settings are latched at the boundary, then applied once drained
                    if (take[c]) begin
                        next_enable[c]    <= carrier_enable[c];
                        next_frequency[c] <= carrier_frequency[32*c +: 32];
                        next_gain[c]      <= carrier_gain[16*c +: 16];
                        carrier_taken[c]  <= 1'b1;
                        armed[c]          <= 1'b1;
                    end
                    play_mode[c] <= mode_now[c];

                    if (apply[c]) begin
                        active_enable[c]             <= next_enable[c];
                        active_frequency[32*c +: 32] <= next_frequency[c];
                        active_gain[c]               <= next_gain[c];
                        armed[c]                     <= 1'b0;
                        restart_armed[c]             <= 1'b1;
                        symbol_phase[c]              <= '0;
                    end else if (play[c]) begin
                        symbol_phase[c] <= advanced[c];
                    end
                end
            end

            // NCO restart holds for the whole following shaping period
            if (cycle == 9'd399) begin
                nco_restart   <= restart_armed;
                restart_armed <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Symbol history of the last 16 ticks in LUT RAM
    // ------------------------------------------------------------------------
    // One word holds the four-bit symbols of all eight carriers. A symbol
    // older than the ticks counted since reset reads as zero, in place of the
    // cleared history.
    logic [31:0] history_memory [16];
    logic [31:0] history_word;
    logic [3:0]  history_write;
    logic [4:0]  history_count;

    always_comb
        for (int c = 0; c < 8; c++)
            history_word[4*c +: 4] = play[c] ? {1'b1, advanced[c]} : 4'd0;

    always_ff @(posedge clk)
        if (symbol_step)
            history_memory[history_write] <= history_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            history_write <= '0;
            history_count <= '0;
        end else if (symbol_step) begin
            history_write <= history_write + 4'd1;
            if (history_count != 5'd16)
                history_count <= history_count + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // MAC sequencer, one cycle ahead of the issue stage
    // ------------------------------------------------------------------------
    logic        lead_active;
    logic [8:0]  lead_step;
    logic        issue_active, issue_diagonal, issue_quadrature;
    logic [2:0]  issue_carrier;
    logic [3:0]  issue_tap;
    logic [3:0]  history_symbol;
    logic [10:0] address;

    wire       lead_diagonal = lead_step[8];
    wire [2:0] lead_carrier = lead_diagonal ? lead_step[2:0] : lead_step[7:5];
    wire [3:0] lead_tap = lead_step[4:1];

    // Symbol of tap j is j + 1 writes back
    wire [31:0] history_read = history_memory[history_write + ~lead_tap];
    wire        history_known = 5'(lead_tap) < history_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            lead_active      <= 1'b0;
            lead_step        <= '0;
            issue_active     <= 1'b0;
            issue_diagonal   <= 1'b0;
            issue_quadrature <= 1'b0;
            issue_carrier    <= '0;
            issue_tap        <= '0;
            history_symbol   <= '0;
        end else begin
            if (cycle == 9'(MAC_FIRST - 2)) begin
                lead_active <= 1'b1;
                lead_step   <= '0;
            end else if (lead_active) begin
                lead_active <= lead_step != 9'(MAC_STEPS - 1);
                lead_step   <= lead_step + 9'd1;
            end

            issue_active     <= lead_active;
            issue_diagonal   <= lead_diagonal;
            issue_quadrature <= lead_step[0];
            issue_carrier    <= lead_carrier;
            issue_tap        <= lead_tap;
            history_symbol   <= history_known ? history_read[4*lead_carrier +: 4] : 4'd0;
        end
    end

    // Coefficient address p + 100 j, one tap per I and Q pair
    always_ff @(posedge clk) begin
        if (reset)
            address <= '0;
        else if (cycle == 9'(MAC_FIRST - 1))
            address <= 11'(phase);
        else if (issue_active && !issue_diagonal && issue_quadrature)
            address <= issue_tap == 4'd15 ? 11'(phase) : address + 11'd100;
    end

    logic signed [17:0] coefficient_rom [1600];
    logic signed [17:0] coefficient;

    initial begin
        for (int n = 0; n < 1600; n++)
            coefficient_rom[n] = $signed(baseband_coefficients::RRC_COEFFICIENTS[18*n +: 18]);
    end

    always_ff @(posedge clk)
        coefficient <= coefficient_rom[address];

    // ------------------------------------------------------------------------
    // Multiplier operands
    // ------------------------------------------------------------------------
    logic [3:0]         selected_symbol;
    logic [15:0]        selected_full, selected_diagonal;
    logic               selected_quadrature;
    logic signed [17:0] component;
    logic signed [17:0] operand_a, operand_b;
    logic signed [35:0] product;

    // Control pipeline, stage n holds the step issued n cycles earlier
    logic       stage_valid [1:4];
    logic       stage_diagonal [1:4];
    logic       stage_quadrature [1:4];
    logic       stage_first [1:4];
    logic       stage_last [1:4];
    logic [2:0] stage_carrier [1:4];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int n = 1; n <= 4; n++) begin
                stage_valid[n]      <= 1'b0;
                stage_diagonal[n]   <= 1'b0;
                stage_quadrature[n] <= 1'b0;
                stage_first[n]      <= 1'b0;
                stage_last[n]       <= 1'b0;
                stage_carrier[n]    <= '0;
            end
        end else begin
            stage_valid[1]      <= issue_active;
            stage_diagonal[1]   <= issue_diagonal;
            stage_quadrature[1] <= issue_quadrature;
            stage_first[1]      <= issue_tap == 4'd0;
            stage_last[1]       <= issue_tap == 4'd15 && issue_quadrature;
            stage_carrier[1]    <= issue_carrier;
            for (int n = 2; n <= 4; n++) begin
                stage_valid[n]      <= stage_valid[n-1];
                stage_diagonal[n]   <= stage_diagonal[n-1];
                stage_quadrature[n] <= stage_quadrature[n-1];
                stage_first[n]      <= stage_first[n-1];
                stage_last[n]       <= stage_last[n-1];
                stage_carrier[n]    <= stage_carrier[n-1];
            end
        end
    end

    // Diagonal gains in LUT RAM, zero until written after reset
    logic [15:0] diagonal_memory [8];
    logic [7:0]  diagonal_written;
    wire  [15:0] diagonal_read = diagonal_memory[issue_carrier];

    // Symbol component from phase, gain and diagonal gain
    logic signed [17:0] full, half;
    logic [2:0]         angle;
    logic               present;

    assign full    = 18'(selected_full);
    assign half    = 18'(selected_diagonal);
    assign angle   = selected_quadrature ? selected_symbol[2:0] - 3'd2 : selected_symbol[2:0];
    assign present = selected_symbol[3];

    always_comb begin
        case (angle)
            3'd0:    component = full;
            3'd1:    component = half;
            3'd2:    component = '0;
            3'd3:    component = -half;
            3'd4:    component = -full;
            3'd5:    component = -half;
            3'd6:    component = '0;
            default: component = half;
        endcase
        if (!present)
            component = '0;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            selected_symbol     <= '0;
            selected_full       <= '0;
            selected_diagonal   <= '0;
            selected_quadrature <= 1'b0;
        end else begin
            selected_symbol     <= issue_diagonal ? 4'd0 : history_symbol;
            selected_full       <= active_gain[issue_carrier];
            selected_diagonal   <= diagonal_written[issue_carrier] ? diagonal_read : '0;
            selected_quadrature <= issue_quadrature;
        end
    end

    // Operand and product registers in the block
    assign operand_a = stage_diagonal[1] ? INVERSE_ROOT2 : coefficient;
    assign operand_b = stage_diagonal[1] ? 18'(selected_full) : component;

    multiplier_registered multiplier (
        .clk (clk), .enable (1'b1), .reset (reset),
        .operand_a (operand_a), .operand_b (operand_b), .product_out (product)
    );

    // ------------------------------------------------------------------------
    // Accumulators and diagonal gain
    // ------------------------------------------------------------------------
    logic signed [39:0] sum_i, sum_q;
    logic signed [17:0] rounded_i, rounded_q;
    logic signed [17:0] shaped_i, shaped_q;
    logic               shaped_valid;
    logic [2:0]         shaped_carrier;

    baseband_round #(.WIDTH(40), .SHIFT(17)) round_i (.value(sum_i), .result(rounded_i));
    baseband_round #(.WIDTH(40), .SHIFT(17)) round_q (.value(sum_q), .result(rounded_q));

    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] diagonal_sum = product + 36'sd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk)
        if (stage_valid[3] && stage_diagonal[3])
            diagonal_memory[stage_carrier[3]] <= diagonal_sum[31:16];

    always_ff @(posedge clk) begin
        if (reset)
            diagonal_written <= '0;
        else if (stage_valid[3] && stage_diagonal[3])
            diagonal_written[stage_carrier[3]] <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sum_i          <= '0;
            sum_q          <= '0;
            shaped_i       <= '0;
            shaped_q       <= '0;
            shaped_valid   <= 1'b0;
            shaped_carrier <= '0;
        end else begin
            if (stage_valid[3] && !stage_diagonal[3]) begin
                if (stage_quadrature[3])
                    sum_q <= stage_first[3] ? 40'(product) : sum_q + 40'(product);
                else
                    sum_i <= stage_first[3] ? 40'(product) : sum_i + 40'(product);
            end

            shaped_valid   <= stage_valid[4] && !stage_diagonal[4] && stage_last[4];
            shaped_carrier <= stage_carrier[4];
            shaped_i       <= rounded_i;
            shaped_q       <= rounded_q;
        end
    end

    // ------------------------------------------------------------------------
    // CIC combs, one carrier at a time
    // ------------------------------------------------------------------------
    logic signed [22:0] stage_i [6];
    logic signed [22:0] stage_q [6];
    logic signed [22:0] previous_i [5];
    logic signed [22:0] previous_q [5];
    logic               comb_stage_valid [6];
    logic [2:0]         comb_stage_carrier [6];

    always_comb begin
        stage_i[0]            = 23'(shaped_i);
        stage_q[0]            = 23'(shaped_q);
        comb_stage_valid[0]   = shaped_valid;
        comb_stage_carrier[0] = shaped_carrier;
    end

    // Comb states in LUT RAM. Entries 8 to 15 are never written and keep
    // their zero from configuration, and a carrier not yet written since
    // reset is read from there.
    for (genvar s = 0; s < 5; s++) begin : gen_comb
        logic [45:0] state_memory [16];
        logic [7:0]  state_written;

        initial
            for (int n = 0; n < 16; n++)
                state_memory[n] = '0;

        always_ff @(posedge clk)
            if (comb_stage_valid[s])
                state_memory[{1'b0, comb_stage_carrier[s]}] <= {stage_i[s], stage_q[s]};

        always_ff @(posedge clk) begin
            if (reset)
                state_written <= '0;
            else if (comb_stage_valid[s])
                state_written[comb_stage_carrier[s]] <= 1'b1;
        end

        assign {previous_i[s], previous_q[s]} =
            state_memory[{!state_written[comb_stage_carrier[s]], comb_stage_carrier[s]}];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < 5; s++) begin
                stage_i[s+1]            <= '0;
                stage_q[s+1]            <= '0;
                comb_stage_valid[s+1]   <= 1'b0;
                comb_stage_carrier[s+1] <= '0;
            end
        end else begin
            for (int s = 0; s < 5; s++) begin
                comb_stage_valid[s+1]   <= comb_stage_valid[s];
                comb_stage_carrier[s+1] <= comb_stage_carrier[s];
                stage_i[s+1] <= stage_i[s] - previous_i[s];
                stage_q[s+1] <= stage_q[s] - previous_q[s];
            end
        end
    end

    assign comb_valid   = comb_stage_valid[5];
    assign comb_carrier = comb_stage_carrier[5];
    assign comb_i       = stage_i[5];
    assign comb_q       = stage_q[5];

endmodule

`default_nettype wire
