// ============================================================================
// maximum_filter.sv    3x3 local maximum filter over the drain slots
// ============================================================================

module maximum_filter #(
    parameter int FILTER_WIDTH = 16
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_mode,

    // head of the input buffer
    // (head_code is the line of a pixel slot and the type of a marker)
    input  logic                        head_valid,
    input  logic                        head_marker,
    input  logic [1:0]                  head_code,
    input  logic [16*FILTER_WIDTH-1:0]  head_pixels,
    input  logic [7:0]                  head_row,
    input  logic [$clog2(256/FILTER_WIDTH)-1:0] head_slot,
    output logic                        head_pop,

    // peaks and passing markers, in stream order
    output logic                        peak_valid,
    input  logic                        peak_ready,
    output logic [1:0]                  peak_kind,
    output logic [143:0]                peak_window,
    output logic [7:0]                  peak_row,
    output logic [7:0]                  peak_column
);

    localparam int SLOTS       = 256 / FILTER_WIDTH;
    localparam int SLOT_BITS   = $clog2(SLOTS);
    localparam int INDEX_BITS  = $clog2(FILTER_WIDTH);
    localparam int LINE_BITS   = 16 * FILTER_WIDTH;
    localparam int EXTENDED    = FILTER_WIDTH + 2;

    localparam logic [1:0] MARKER_THRESHOLD = 2'd0;
    localparam logic [1:0] KIND_PEAK        = 2'd0;

    localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    // assembly: the three lines of the slot arriving now
    logic [LINE_BITS-1:0]    assembly_line [3];
    logic [7:0]              assembly_row;
    logic [SLOT_BITS-1:0]    assembly_slot;
    logic                    assembly_busy;
    logic                    assembly_full;

    // held: the slot waiting for its right neighbour
    logic [LINE_BITS-1:0]    held_line [3];
    logic [7:0]              held_row;
    logic [SLOT_BITS-1:0]    held_slot;
    logic                    held_first;
    logic                    held_last;
    logic                    held_valid;
    logic [15:0]             previous_column [3];

    // judged: the slot whose peaks are being sent
    logic [16*EXTENDED-1:0]  judged_line [3];
    logic [7:0]              judged_row;
    logic [SLOT_BITS-1:0]    judged_slot;
    logic [FILTER_WIDTH-1:0] judged_mask;
    logic                    judged_busy;
    logic                    judged_single;
    logic                    judged_marker;
    logic [1:0]              judged_marker_type;
    logic [15:0]             judged_marker_data;

    logic [14:0]             threshold;

    // ------------------------------------------------------------------------
    // Flow control
    // ------------------------------------------------------------------------
    logic [FILTER_WIDTH-1:0] lowest;
    logic [FILTER_WIDTH-1:0] remaining;
    logic                    judged_free;
    logic                    judge;
    logic                    held_load;
    logic                    slot_idle;
    logic                    pop_pixels;
    logic                    pop_threshold;
    logic                    pop_marker;
    logic [2:0]              assembly_load;

    // at most one bit set, as a tree
    function automatic logic at_most_one(input logic [FILTER_WIDTH-1:0] bits);
        logic [FILTER_WIDTH-1:0] any_set;
        logic [FILTER_WIDTH-1:0] many_set;
        any_set  = bits;
        many_set = '0;
        for (int span = 1; span < FILTER_WIDTH; span = span * 2) begin
            for (int k = 0; k + span < FILTER_WIDTH; k = k + 2 * span) begin
                many_set[k] = many_set[k] | many_set[k+span] | (any_set[k] & any_set[k+span]);
                any_set[k]  = any_set[k] | any_set[k+span];
            end
        end
        return !many_set[0];
    endfunction

    // The judged register frees when its last item leaves in this cycle
    assign judged_busy   = (judged_mask != '0) || judged_marker;
    assign judged_single = judged_marker || at_most_one(judged_mask);
    assign judged_free   = !judged_busy || (peak_ready && judged_single);

    for (genvar k = 0; k < FILTER_WIDTH; k++) begin : gen_lowest
        if (k == 0) begin : gen_first
            assign lowest[k] = judged_mask[k];
        end else begin : gen_next
            assign lowest[k] = judged_mask[k] && !(|judged_mask[k-1:0]);
        end
    end

    assign remaining = judged_mask & ~lowest;

    assign judge     = held_valid && (held_last || assembly_full) && judged_free;
    assign held_load = assembly_full && (!held_valid || judge);
    assign slot_idle = !assembly_busy && !assembly_full && !held_valid;

    // Lines of one slot arrive in the order 0, 1, 2, so only line 0 can meet
    // a full assembly register and must wait for it to move on
    assign pop_pixels    = head_valid && !head_marker
                           && ((head_code != 2'd0) || !assembly_full || held_load);
    assign pop_threshold = head_valid && head_marker && (head_code == MARKER_THRESHOLD)
                           && slot_idle;
    assign pop_marker    = head_valid && head_marker && (head_code != MARKER_THRESHOLD)
                           && slot_idle && judged_free;
    assign head_pop      = pop_pixels || pop_threshold || pop_marker;

    for (genvar l = 0; l < 3; l++) begin : gen_assembly_load
        assign assembly_load[l] = pop_pixels && (head_code == 2'(l));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_busy <= 1'b0;
            assembly_full <= 1'b0;
            held_valid    <= 1'b0;
        end else begin
            if (assembly_load[0]) begin
                assembly_busy <= 1'b1;
            end else if (assembly_load[2]) begin
                assembly_busy <= 1'b0;
            end

            if (assembly_load[2]) begin
                assembly_full <= 1'b1;
            end else if (held_load) begin
                assembly_full <= 1'b0;
            end

            if (held_load) begin
                held_valid <= 1'b1;
            end else if (judge) begin
                held_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assembly lines
    // ------------------------------------------------------------------------
    for (genvar l = 0; l < 3; l++) begin : gen_assembly
        logic                 assembly_clk;
        logic [LINE_BITS-1:0] data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (assembly_load[l]),
            .test_mode (test_mode),
            .gated_clk (assembly_clk)
        );

        always_ff @(posedge assembly_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= head_pixels;
            end
        end

        assign assembly_line[l] = data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_row  <= '0;
            assembly_slot <= '0;
        end else if (assembly_load[0]) begin
            assembly_row  <= head_row;
            assembly_slot <= head_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Held slot
    // ------------------------------------------------------------------------
    logic held_clk;

    clock_gate u_held_gate (
        .clk       (clk),
        .enable    (held_load),
        .test_mode (test_mode),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_line[0] <= '0;
            held_line[1] <= '0;
            held_line[2] <= '0;
            held_row     <= '0;
            held_slot    <= '0;
            held_first   <= 1'b0;
            held_last    <= 1'b0;
        end else begin
            held_line[0] <= assembly_line[0];
            held_line[1] <= assembly_line[1];
            held_line[2] <= assembly_line[2];
            held_row     <= assembly_row;
            held_slot    <= assembly_slot;
            held_first   <= assembly_slot == '0;
            held_last    <= assembly_slot == LAST_SLOT;
        end
    end

    // ------------------------------------------------------------------------
    // Window of the held slot
    // ------------------------------------------------------------------------
    // Outside the frame the neighbours are zero: the left column at slot 0,
    // the right column at the last slot of the row
    logic [16*EXTENDED-1:0] extended_line [3];

    for (genvar l = 0; l < 3; l++) begin : gen_extended
        logic [15:0] left;
        logic [15:0] right;

        assign left  = held_first ? 16'd0 : previous_column[l];
        assign right = held_last ? 16'd0 : assembly_line[l][15:0];

        assign extended_line[l] = {right, held_line[l], left};
    end

    // ------------------------------------------------------------------------
    // Threshold compare
    // ------------------------------------------------------------------------
    // Taken on the held slot. The threshold loads only while the held
    // register is empty, so every slot of a frame meets one value
    logic [FILTER_WIDTH-1:0] over_threshold;

    for (genvar k = 0; k < FILTER_WIDTH; k++) begin : gen_over
        assign over_threshold[k] = $signed(held_line[1][16*k +: 16]) > $signed({1'b0, threshold});
    end

    // ------------------------------------------------------------------------
    // Judged slot
    // ------------------------------------------------------------------------
    logic judged_clk;

    clock_gate u_judged_gate (
        .clk       (clk),
        .enable    (judge),
        .test_mode (test_mode),
        .gated_clk (judged_clk)
    );

    always_ff @(posedge judged_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < 3; l++) begin
                judged_line[l]     <= '0;
                previous_column[l] <= '0;
            end
            judged_row  <= '0;
            judged_slot <= '0;
        end else begin
            for (int l = 0; l < 3; l++) begin
                judged_line[l]     <= extended_line[l];
                previous_column[l] <= held_line[l][LINE_BITS-16 +: 16];
            end
            judged_row  <= held_row;
            judged_slot <= held_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Peak rule
    // ------------------------------------------------------------------------
    // The verdict is taken on the held slot's window in the judge cycle and
    // loads the mask with the slot, so a slot with k peaks holds the judged
    // register for k cycles (one without peaks for one). A pixel must beat
    // the neighbours before it in raster order and at least equal the ones
    // after it. One compare of each horizontal pair serves both pixels of
    // the pair.
    logic [FILTER_WIDTH:0]   rises;
    logic [FILTER_WIDTH-1:0] peaks;

    for (genvar j = 0; j <= FILTER_WIDTH; j++) begin : gen_rise
        assign rises[j] = $signed(extended_line[1][16*(j+1) +: 16]) > $signed(extended_line[1][16*j +: 16]);
    end

    for (genvar k = 0; k < FILTER_WIDTH; k++) begin : gen_peak
        logic signed [15:0] centre;
        logic [2:0]         above;
        logic [2:0]         below;

        assign centre = $signed(extended_line[1][16*(k+1) +: 16]);

        for (genvar d = 0; d < 3; d++) begin : gen_vertical
            assign above[d] = centre > $signed(extended_line[0][16*(k+d) +: 16]);
            assign below[d] = !($signed(extended_line[2][16*(k+d) +: 16]) > centre);
        end

        assign peaks[k] = over_threshold[k] && (&above) && (&below) && rises[k] && !rises[k+1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judged_mask        <= '0;
            judged_marker      <= 1'b0;
            judged_marker_type <= '0;
            judged_marker_data <= '0;
        end else begin
            if (judge) begin
                judged_mask <= peaks;
            end else if (peak_ready) begin
                judged_mask <= remaining;
            end

            if (pop_marker) begin
                judged_marker      <= 1'b1;
                judged_marker_type <= head_code;
                judged_marker_data <= head_pixels[15:0];
            end else if (peak_ready) begin
                judged_marker <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Threshold
    // ------------------------------------------------------------------------
    // Loaded only once every earlier slot has left the held register, so the
    // new value applies from the next frame's first row
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 15'h7fff;
        end else if (pop_threshold) begin
            threshold <= head_pixels[14:0];
        end
    end

    // ------------------------------------------------------------------------
    // Peak output
    // ------------------------------------------------------------------------
    logic [INDEX_BITS-1:0] lowest_index;
    logic [143:0]          lowest_window;

    always_comb begin
        lowest_index  = '0;
        lowest_window = '0;
        for (int k = 0; k < FILTER_WIDTH; k++) begin
            lowest_index = lowest_index | ({INDEX_BITS{lowest[k]}} & INDEX_BITS'(k));
            for (int dy = 0; dy < 3; dy++) begin
                for (int dx = 0; dx < 3; dx++) begin
                    lowest_window[16*(3*dy+dx) +: 16] = lowest_window[16*(3*dy+dx) +: 16]
                                                        | ({16{lowest[k]}} & judged_line[dy][16*(k+dx) +: 16]);
                end
            end
        end
    end

    // Markers carry their data in the row and column fields
    assign peak_valid  = judged_busy;
    assign peak_kind   = judged_marker ? judged_marker_type : KIND_PEAK;
    assign peak_window = lowest_window;
    assign peak_row    = judged_marker ? judged_marker_data[15:8] : judged_row;
    assign peak_column = judged_marker ? judged_marker_data[7:0] : {judged_slot, lowest_index};

endmodule
