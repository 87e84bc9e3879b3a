// ============================================================================
// restoring_divider.sv    Pipelined four-step restoring divider
// ============================================================================

module restoring_divider #(
    parameter int DIVIDEND_BITS = 17,
    parameter int DIVISOR_BITS  = 19
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [DIVIDEND_BITS-1:0] dividend,
    input  logic [DIVISOR_BITS-1:0]  divisor,
    output logic [3:0]               quotient
);

    // The dividend must be below the divisor, so every partial remainder
    // fits the divisor width and the quotient is floor(16 * dividend / divisor).
    // One step a stage: the subtract and the remainder select of a step take
    // most of a cycle at the slow corner.

    logic [DIVISOR_BITS-1:0] remainder [4];
    logic [DIVISOR_BITS-1:0] stage_divisor [4];
    logic [3:0]              partial [5];

    // A procedure, not continuous assignments, drives the first elements,
    // because Icarus rejects an unpacked array driven both ways.
    always_comb begin
        remainder[0]     = DIVISOR_BITS'(dividend);
        stage_divisor[0] = divisor;
        partial[0]       = '0;
    end

    for (genvar s = 0; s < 4; s++) begin : gen_step
        logic [DIVISOR_BITS:0]   shifted;
        logic [DIVISOR_BITS+1:0] difference;
        logic                    fits;

        assign shifted    = {remainder[s], 1'b0};
        assign difference = {1'b0, shifted} - {2'b00, stage_divisor[s]};
        assign fits       = !difference[DIVISOR_BITS+1];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                partial[s+1] <= '0;
            end else begin
                partial[s+1] <= {partial[s][2:0], fits};
            end
        end

        // The last step needs only the compare
        if (s < 3) begin : gen_remainder
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    remainder[s+1]     <= '0;
                    stage_divisor[s+1] <= '0;
                end else begin
                    remainder[s+1]     <= fits ? difference[DIVISOR_BITS-1:0] : shifted[DIVISOR_BITS-1:0];
                    stage_divisor[s+1] <= stage_divisor[s];
                end
            end
        end
    end

    assign quotient = partial[4];

endmodule
