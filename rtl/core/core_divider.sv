// ============================================================================
// core_divider.sv
// Iterative radix-2 divider for DIV, DIVU, REM, REMU
// ============================================================================

module core_divider (
    input  logic         clk,
    input  logic         reset,
    input  logic         start,
    input  logic [1:0]   funct,        // 0 DIV, 1 DIVU, 2 REM, 3 REMU
    input  logic [31:0]  a,
    input  logic [31:0]  b,
    output logic         done,
    output logic [31:0]  result
);

    logic        is_signed;
    logic        negate_quotient;
    logic        negate_remainder;
    logic        want_remainder;
    logic        by_zero;
    logic        busy;
    logic [5:0]  count;
    logic [31:0] divisor;
    logic [31:0] quotient;
    logic [31:0] remainder;

    assign is_signed = !funct[0];

    // One quotient bit per cycle
    logic [32:0] shifted;
    logic [32:0] difference;

    assign shifted    = {remainder, quotient[31]};
    assign difference = shifted - {1'b0, divisor};

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy             <= 1'b1;
                count            <= 6'd0;
                want_remainder   <= funct[1];
                by_zero          <= b == 32'd0;
                negate_quotient  <= is_signed && (a[31] ^ b[31]);
                negate_remainder <= is_signed && a[31];
                quotient         <= is_signed && a[31] ? -a : a;
                divisor          <= is_signed && b[31] ? -b : b;
                remainder        <= '0;
            end else if (busy) begin
                if (count == 6'd32) begin
                    busy <= 1'b0;
                    done <= 1'b1;

                    // A zero divisor gives all ones, whatever the signs
                    if (want_remainder)
                        result <= negate_remainder ? -remainder : remainder;
                    else if (by_zero)
                        result <= 32'hFFFF_FFFF;
                    else
                        result <= negate_quotient ? -quotient : quotient;
                end else begin
                    count <= count + 6'd1;
                    if (!difference[32]) begin
                        remainder <= difference[31:0];
                        quotient  <= {quotient[30:0], 1'b1};
                    end else begin
                        remainder <= shifted[31:0];
                        quotient  <= {quotient[30:0], 1'b0};
                    end
                end
            end
        end
    end

endmodule
