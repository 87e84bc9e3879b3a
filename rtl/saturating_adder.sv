// ============================================================================
// saturating_adder.sv    Signed 16-bit plus 8-bit add with saturation
// ============================================================================

module saturating_adder (
    input  logic [15:0] operand,
    input  logic [7:0]  increment,
    output logic [15:0] result
);

    logic [16:0] sum;
    logic        overflow;

    assign sum = {operand[15], operand} + {{9{increment[7]}}, increment};

    // Bits 16 and 15 differ only when the 16-bit result left the signed range
    assign overflow = sum[16] ^ sum[15];

    always_comb begin
        if (!overflow) begin
            result = sum[15:0];
        end else if (sum[16]) begin
            result = 16'h8000;
        end else begin
            result = 16'h7FFF;
        end
    end

endmodule
