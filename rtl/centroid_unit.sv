// ============================================================================
// centroid_unit.sv    Pipelined 3x3 moments and 8.4 centroid positions
// ============================================================================

module centroid_unit #(
    parameter int OUTPUT_CREDITS = 10
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // peaks and markers from the filter
    input  logic         peak_valid,
    output logic         peak_ready,
    input  logic [1:0]   peak_kind,
    input  logic [143:0] peak_window,
    input  logic [7:0]   peak_row,
    input  logic [7:0]   peak_column,

    // results to the record packer, which has room for every credit
    output logic         result_valid,
    output logic [1:0]   result_kind,
    output logic [11:0]  result_row_position,
    output logic [11:0]  result_column_position,
    output logic [5:0]   result_intensity,
    output logic [15:0]  result_marker_data,
    input  logic         result_release
);

    localparam int CREDIT_BITS = $clog2(OUTPUT_CREDITS + 1);

    // ------------------------------------------------------------------------
    // Output credits
    // ------------------------------------------------------------------------
    // Every accepted item reserves a place in the packer queue, so the
    // pipeline below never stalls
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_next;
    logic                   accept;

    assign accept       = peak_valid && peak_ready;
    assign credits_next = credits - CREDIT_BITS'(accept) + CREDIT_BITS'(result_release);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits    <= CREDIT_BITS'(OUTPUT_CREDITS);
            peak_ready <= 1'b1;
        end else begin
            credits    <= credits_next;
            peak_ready <= credits_next != '0;
        end
    end

    // ------------------------------------------------------------------------
    // Valid bits and pipeline clock
    // ------------------------------------------------------------------------
    // The valid bits run free. The fields of every stage share one gate,
    // open while an item is offered or in any stage that still moves on, so
    // a field holds only while its own valid bit is low.
    logic         input_valid;
    logic         sums_valid;
    logic         moments_valid;
    logic         divide_valid [4];
    logic         pipeline_busy;
    logic         pipeline_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid   <= 1'b0;
            sums_valid    <= 1'b0;
            moments_valid <= 1'b0;
            for (int s = 0; s < 4; s++) begin
                divide_valid[s] <= 1'b0;
            end
        end else begin
            input_valid     <= accept;
            sums_valid      <= input_valid;
            moments_valid   <= sums_valid;
            divide_valid[0] <= moments_valid;
            for (int s = 1; s < 4; s++) begin
                divide_valid[s] <= divide_valid[s-1];
            end
        end
    end

    assign pipeline_busy = peak_valid || input_valid || sums_valid || moments_valid
                        || divide_valid[0] || divide_valid[1] || divide_valid[2];

    clock_gate u_pipeline_gate (
        .clk       (clk),
        .enable    (pipeline_busy),
        .test_mode (test_mode),
        .gated_clk (pipeline_clk)
    );

    // ------------------------------------------------------------------------
    // Stage 0: input register
    // ------------------------------------------------------------------------
    logic [1:0]   input_kind;
    logic [143:0] input_window;
    logic [7:0]   input_row;
    logic [7:0]   input_column;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_kind   <= '0;
            input_window <= '0;
            input_row    <= '0;
            input_column <= '0;
        end else begin
            input_kind   <= peak_kind;
            input_window <= peak_window;
            input_row    <= peak_row;
            input_column <= peak_column;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: clamp and line sums
    // ------------------------------------------------------------------------
    logic [14:0] weight [9];

    for (genvar i = 0; i < 9; i++) begin : gen_weight
        assign weight[i] = input_window[16*i+15] ? 15'd0 : input_window[16*i +: 15];
    end

    logic [1:0]   sums_kind;
    logic [7:0]   sums_row;
    logic [7:0]   sums_column;
    logic [5:0]   sums_intensity;
    logic [16:0]  top_sum;
    logic [16:0]  middle_sum;
    logic [16:0]  bottom_sum;
    logic [16:0]  left_sum;
    logic [16:0]  right_sum;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_kind      <= '0;
            sums_row       <= '0;
            sums_column    <= '0;
            sums_intensity <= '0;
            top_sum        <= '0;
            middle_sum     <= '0;
            bottom_sum     <= '0;
            left_sum       <= '0;
            right_sum      <= '0;
        end else begin
            sums_kind      <= input_kind;
            sums_row       <= input_row;
            sums_column    <= input_column;
            sums_intensity <= input_window[16*4+9 +: 6];
            top_sum        <= 17'(weight[0]) + 17'(weight[1]) + 17'(weight[2]);
            middle_sum     <= 17'(weight[3]) + 17'(weight[4]) + 17'(weight[5]);
            bottom_sum     <= 17'(weight[6]) + 17'(weight[7]) + 17'(weight[8]);
            left_sum       <= 17'(weight[0]) + 17'(weight[3]) + 17'(weight[6]);
            right_sum      <= 17'(weight[2]) + 17'(weight[5]) + 17'(weight[8]);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: mass and first moments as sign and magnitude
    // ------------------------------------------------------------------------
    logic [17:0] row_difference;
    logic [17:0] column_difference;

    assign row_difference    = {1'b0, bottom_sum} - {1'b0, top_sum};
    assign column_difference = {1'b0, right_sum} - {1'b0, left_sum};

    logic [1:0]   moments_kind;
    logic [7:0]   moments_row;
    logic [7:0]   moments_column;
    logic [5:0]   moments_intensity;
    logic [18:0]  mass;
    logic [16:0]  row_magnitude;
    logic [16:0]  column_magnitude;
    logic         row_negative;
    logic         column_negative;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            moments_kind      <= '0;
            moments_row       <= '0;
            moments_column    <= '0;
            moments_intensity <= '0;
            mass              <= '0;
            row_magnitude     <= '0;
            column_magnitude  <= '0;
            row_negative      <= 1'b0;
            column_negative   <= 1'b0;
        end else begin
            moments_kind      <= sums_kind;
            moments_row       <= sums_row;
            moments_column    <= sums_column;
            moments_intensity <= sums_intensity;
            mass              <= 19'(top_sum) + 19'(middle_sum) + 19'(bottom_sum);
            row_magnitude     <= row_difference[17] ? top_sum - bottom_sum : row_difference[16:0];
            column_magnitude  <= column_difference[17] ? left_sum - right_sum : column_difference[16:0];
            row_negative      <= row_difference[17];
            column_negative   <= column_difference[17];
        end
    end

    // ------------------------------------------------------------------------
    // Stages 3 to 6: offsets
    // ------------------------------------------------------------------------
    // The centre of a peak is at least 1, so each magnitude is below the mass
    logic [3:0] row_quotient;
    logic [3:0] column_quotient;

    restoring_divider u_row_divider (
        .clk      (pipeline_clk),
        .rst_n    (rst_n),
        .dividend (row_magnitude),
        .divisor  (mass),
        .quotient (row_quotient)
    );

    restoring_divider u_column_divider (
        .clk      (pipeline_clk),
        .rst_n    (rst_n),
        .dividend (column_magnitude),
        .divisor  (mass),
        .quotient (column_quotient)
    );

    logic [1:0]   divide_kind            [4];
    logic [7:0]   divide_row             [4];
    logic [7:0]   divide_column          [4];
    logic [5:0]   divide_intensity       [4];
    logic         divide_row_negative    [4];
    logic         divide_column_negative [4];

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                divide_kind[s]            <= '0;
                divide_row[s]             <= '0;
                divide_column[s]          <= '0;
                divide_intensity[s]       <= '0;
                divide_row_negative[s]    <= 1'b0;
                divide_column_negative[s] <= 1'b0;
            end
        end else begin
            divide_kind[0]            <= moments_kind;
            divide_row[0]             <= moments_row;
            divide_column[0]          <= moments_column;
            divide_intensity[0]       <= moments_intensity;
            divide_row_negative[0]    <= row_negative;
            divide_column_negative[0] <= column_negative;

            for (int s = 1; s < 4; s++) begin
                divide_kind[s]            <= divide_kind[s-1];
                divide_row[s]             <= divide_row[s-1];
                divide_column[s]          <= divide_column[s-1];
                divide_intensity[s]       <= divide_intensity[s-1];
                divide_row_negative[s]    <= divide_row_negative[s-1];
                divide_column_negative[s] <= divide_column_negative[s-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Positions
    // ------------------------------------------------------------------------
    logic [4:0] row_offset;
    logic [4:0] column_offset;

    assign row_offset    = divide_row_negative[3] ? -{1'b0, row_quotient} : {1'b0, row_quotient};
    assign column_offset = divide_column_negative[3] ? -{1'b0, column_quotient} : {1'b0, column_quotient};

    // Markers carry their data in the row and column fields
    assign result_valid           = divide_valid[3];
    assign result_kind            = divide_kind[3];
    assign result_row_position    = {divide_row[3], 4'd0} + {{7{row_offset[4]}}, row_offset};
    assign result_column_position = {divide_column[3], 4'd0} + {{7{column_offset[4]}}, column_offset};
    assign result_intensity       = divide_intensity[3];
    assign result_marker_data     = {divide_row[3], divide_column[3]};

endmodule
