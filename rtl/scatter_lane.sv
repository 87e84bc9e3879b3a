// ============================================================================
// scatter_lane.sv    Column-pair add requests for one template row
// ============================================================================

module scatter_lane (
    input  logic             valid,
    input  logic [7:0]       hit_row,
    input  logic [7:0]       hit_column,
    input  logic [2:0]       row_offset,
    input  logic [55:0]      coefficients,

    // Four consecutive column pairs
    output logic [3:0]       pair_valid,
    output logic [3:0][2:0]  pair_bank,
    output logic [3:0][7:0]  pair_address,
    output logic [3:0][15:0] pair_increment
);

    // ------------------------------------------------------------------------
    // Target row
    // ------------------------------------------------------------------------

    // Bits 7:4 only carry into the range check
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] row;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       row_inside;

    assign row        = {2'b00, hit_row} + {{7{row_offset[2]}}, row_offset};
    assign row_inside = (row[9:8] == 2'b00);

    // ------------------------------------------------------------------------
    // Column pairs
    // ------------------------------------------------------------------------

    // First pair floor((x - 3) / 2), from -2 to 126
    logic [8:0] column_start;
    logic [7:0] first_pair;

    assign column_start = {1'b0, hit_column} - 9'd3;
    assign first_pair   = column_start[8:1];

    // An odd start column leaves the low half of the first pair empty
    logic [63:0] lane_increments;

    assign lane_increments = column_start[0] ? {coefficients, 8'd0} : {8'd0, coefficients};

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic [7:0] pair;

            pair              = first_pair + 8'(j);
            pair_valid[j]     = valid && row_inside && !pair[7];
            pair_bank[j]      = {pair[2] ^ row[0], pair[1:0]};
            pair_address[j]   = {row[3:0], pair[6:3]};
            pair_increment[j] = lane_increments[16*j +: 16];
        end
    end

endmodule
