// ============================================================================
// row_sequencer.sv    Word decode, scatter and drain issue, markers
// ============================================================================

module row_sequencer #(
    parameter int FILTER_WIDTH  = 16,
    parameter int DRAIN_CREDITS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Hit FIFO, show-ahead
    input  logic        word_valid,
    input  logic [1:0]  word_type,
    input  logic [15:0] word_data,
    output logic        word_pop,

    // Configuration registers
    output logic        config_write,
    output logic        config_read,
    output logic [7:0]  config_address,
    output logic [7:0]  config_write_data,
    input  logic [7:0]  config_read_data,
    output logic        load_working,
    output logic        set_order,
    output logic        frame_open,
    input  logic        frame_clear,
    input  logic [1:0]  working_rows,
    input  logic [14:0] threshold,

    // Scatter commands for the lanes
    output logic        lane0_valid,
    output logic        lane1_valid,
    output logic [7:0]  hit_row,
    output logic [7:0]  hit_column,
    output logic [2:0]  row_index0,
    output logic [2:0]  row_index1,

    // Drain and clear requests
    output logic [7:0]  drain_request_banks,
    output logic        drain_request_read,
    output logic        drain_request_write,
    output logic        drain_request_zero,
    output logic        drain_request_drain,
    output logic [7:0]  drain_request_address,

    // Slot and marker tags, aligned with the drain bus
    output logic        drain_valid,
    output logic        drain_marker,
    output logic [7:0]  drain_row,
    output logic [1:0]  drain_line,
    output logic [4:0]  drain_slot,
    output logic [1:0]  marker_type,
    output logic [15:0] marker_data,
    input  logic        credit_return,

    output logic        core_ready
);

    localparam int SLOTS        = 256 / FILTER_WIDTH;
    localparam int CREDIT_WIDTH = $clog2(DRAIN_CREDITS + 1);

    // Cycles from the issue register to the spine drain register
    localparam int TAG_DELAY = 6;

    localparam logic [1:0] WORD_HIT          = 2'd0;
    localparam logic [1:0] WORD_END_OF_FRAME = 2'd1;
    localparam logic [1:0] WORD_WRITE        = 2'd2;
    localparam logic [1:0] WORD_READ         = 2'd3;

    localparam logic [1:0] MARKER_THRESHOLD = 2'd0;
    localparam logic [1:0] MARKER_READ_BACK = 2'd1;
    localparam logic [1:0] MARKER_FRAME_END = 2'd2;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic                    clearing_q;
    logic [7:0]              clear_address_q;
    logic                    ready_q;
    logic                    frame_open_q;
    logic [7:0]              last_row_q;
    logic [8:0]              next_drain_q;
    logic [1:0]              line_q;
    logic [4:0]              slot_q;
    logic [1:0]              scatter_step_q;
    logic [13:0]             frame_number_q;
    logic [CREDIT_WIDTH-1:0] credits_q;

    // ------------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------------

    logic [7:0] word_row;
    logic       active;
    logic       is_hit;
    logic       is_end_of_frame;
    logic       is_write;
    logic       is_read;
    logic       credit_free;
    logic       row_behind;
    logic       row_due;
    logic       rows_left;

    assign word_row        = word_data[15:8];
    assign active          = word_valid && !clearing_q;
    assign is_hit          = active && word_type == WORD_HIT;
    assign is_end_of_frame = active && word_type == WORD_END_OF_FRAME;
    assign is_write        = active && word_type == WORD_WRITE;
    assign is_read         = active && word_type == WORD_READ;
    assign credit_free     = credits_q != '0;

    // Order check against the last accepted hit, drain due up to row y - 5
    assign row_behind = word_row < last_row_q;
    assign row_due    = {2'b00, word_row} >= {1'b0, next_drain_q} + 10'd5;
    assign rows_left  = !next_drain_q[8];

    // ------------------------------------------------------------------------
    // Action of this cycle
    // ------------------------------------------------------------------------

    logic do_open;
    logic do_drop;
    logic do_drain;
    logic do_scatter;
    logic do_frame_end;
    logic do_write;
    logic do_read;
    logic scatter_last;

    assign do_open      = is_hit && !frame_open_q && credit_free;
    assign do_drop      = is_hit && frame_open_q && row_behind;
    assign do_drain     = credit_free && frame_open_q
                       && ((is_hit && !row_behind && row_due) || (is_end_of_frame && rows_left));
    assign do_scatter   = is_hit && frame_open_q && !row_behind && !row_due;
    assign do_frame_end = is_end_of_frame && !(frame_open_q && rows_left) && credit_free;
    assign do_write     = is_write;
    assign do_read      = is_read && credit_free;
    assign scatter_last = scatter_step_q == working_rows;

    assign word_pop = do_drop || (do_scatter && scatter_last) || do_frame_end || do_write || do_read;

    assign config_write      = do_write;
    assign config_read       = do_read;
    assign config_address    = word_data[15:8];
    assign config_write_data = word_data[7:0];
    assign load_working      = do_open;
    assign set_order         = do_drop;
    assign frame_open        = frame_open_q;

    // ------------------------------------------------------------------------
    // Drain slot
    // ------------------------------------------------------------------------

    logic [7:0] drain_row_now;
    logic [3:0] line_row;
    logic       line_outside;
    logic       line_clear;
    logic [3:0] segment;
    logic       half;
    logic       slot_last;
    logic [7:0] slot_banks;

    // Line 0 reads row R-1, line 1 row R, line 2 row R+1
    assign drain_row_now = next_drain_q[7:0];
    assign line_row      = drain_row_now[3:0] + {2'b00, line_q} - 4'd1;
    assign line_outside  = (line_q == 2'd0 && drain_row_now == 8'd0) || (line_q == 2'd2 && drain_row_now == 8'd255);

    // Row R-1 is cleared by its last read, and row 255 at the end of the frame
    assign line_clear = (line_q == 2'd0) || (line_q == 2'd1 && drain_row_now == 8'd255);

    assign slot_last = slot_q == 5'(SLOTS - 1);

    always_comb begin
        if (FILTER_WIDTH == 16) begin
            segment    = slot_q[3:0];
            half       = 1'b0;
            slot_banks = 8'hFF;
        end else begin
            segment    = slot_q[4:1];
            half       = slot_q[0];
            slot_banks = (half ^ line_row[0]) ? 8'hF0 : 8'h0F;
        end
    end

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------

    logic issue;

    assign issue = do_open || do_drain || do_frame_end || do_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing_q      <= 1'b1;
            clear_address_q <= 8'd0;
            ready_q         <= 1'b0;
        end else if (clearing_q) begin
            clear_address_q <= clear_address_q + 8'd1;
            if (clear_address_q == 8'd255) begin
                clearing_q <= 1'b0;
                ready_q    <= 1'b1;
            end
        end
    end

    assign core_ready = ready_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open_q   <= 1'b0;
            last_row_q     <= 8'd0;
            next_drain_q   <= 9'd0;
            line_q         <= 2'd0;
            slot_q         <= 5'd0;
            scatter_step_q <= 2'd0;
        end else begin
            if (do_open) begin
                frame_open_q <= 1'b1;
            end
            if (do_frame_end) begin
                frame_open_q <= 1'b0;
                last_row_q   <= 8'd0;
                next_drain_q <= 9'd0;
            end

            if (do_scatter) begin
                if (scatter_last) begin
                    scatter_step_q <= 2'd0;
                    last_row_q     <= word_row;
                end else begin
                    scatter_step_q <= scatter_step_q + 2'd1;
                end
            end

            if (do_drain) begin
                if (line_q == 2'd2) begin
                    line_q <= 2'd0;
                    if (slot_last) begin
                        slot_q       <= 5'd0;
                        next_drain_q <= next_drain_q + 9'd1;
                    end else begin
                        slot_q <= slot_q + 5'd1;
                    end
                end else begin
                    line_q <= line_q + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_number_q <= 14'd0;
        end else if (frame_clear) begin
            frame_number_q <= 14'd0;
        end else if (do_frame_end) begin
            frame_number_q <= frame_number_q + 14'd1;
        end
    end

    // One credit per slot or marker, returned when the filter pops it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits_q <= CREDIT_WIDTH'(DRAIN_CREDITS);
        end else if (issue && !credit_return) begin
            credits_q <= credits_q - 1'b1;
        end else if (credit_return && !issue) begin
            credits_q <= credits_q + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    // Lane 0 takes active row 2k, which is template row 3 - m + 2k
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0_valid <= 1'b0;
            lane1_valid <= 1'b0;
            hit_row     <= 8'd0;
            hit_column  <= 8'd0;
            row_index0  <= 3'd0;
            row_index1  <= 3'd0;
        end else begin
            lane0_valid <= do_scatter;
            lane1_valid <= do_scatter && !scatter_last;
            if (do_scatter) begin
                hit_row    <= word_row;
                hit_column <= word_data[7:0];
                row_index0 <= 3'd3 - {1'b0, working_rows} + {scatter_step_q, 1'b0};
                row_index1 <= 3'd4 - {1'b0, working_rows} + {scatter_step_q, 1'b0};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_request_banks   <= 8'd0;
            drain_request_read    <= 1'b0;
            drain_request_write   <= 1'b0;
            drain_request_zero    <= 1'b0;
            drain_request_drain   <= 1'b0;
            drain_request_address <= 8'd0;
        end else if (clearing_q) begin
            drain_request_banks   <= 8'hFF;
            drain_request_read    <= 1'b0;
            drain_request_write   <= 1'b1;
            drain_request_zero    <= 1'b1;
            drain_request_drain   <= 1'b0;
            drain_request_address <= clear_address_q;
        end else begin
            drain_request_banks   <= (do_drain && !line_outside) ? slot_banks : 8'd0;
            drain_request_read    <= 1'b1;
            drain_request_write   <= line_clear;
            drain_request_zero    <= line_clear;
            drain_request_drain   <= 1'b1;
            drain_request_address <= {line_row, segment};
        end
    end

    // ------------------------------------------------------------------------
    // Tag pipeline
    // ------------------------------------------------------------------------

    // Markers share the payload field with the slot position
    logic        tag_valid;
    logic        tag_marker;
    logic [1:0]  tag_kind;
    logic [15:0] tag_payload;

    always_comb begin
        tag_valid   = issue;
        tag_marker  = !do_drain;
        tag_kind    = line_q;
        tag_payload = {drain_row_now, 3'd0, slot_q};
        if (do_open) begin
            tag_kind    = MARKER_THRESHOLD;
            tag_payload = {1'b0, threshold};
        end
        if (do_read) begin
            tag_kind    = MARKER_READ_BACK;
            tag_payload = {word_data[15:8], config_read_data};
        end
        if (do_frame_end) begin
            tag_kind    = MARKER_FRAME_END;
            tag_payload = {2'd0, frame_number_q};
        end
    end

    logic [TAG_DELAY:0]       tag_valid_q;
    logic [TAG_DELAY:0]       tag_marker_q;
    logic [TAG_DELAY:0][1:0]  tag_kind_q;
    logic [TAG_DELAY:0][15:0] tag_payload_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid_q      <= '0;
            tag_marker_q[0]  <= 1'b0;
            tag_kind_q[0]    <= '0;
            tag_payload_q[0] <= '0;
        end else begin
            tag_valid_q      <= {tag_valid_q[TAG_DELAY-1:0], tag_valid};
            tag_marker_q[0]  <= tag_marker;
            tag_kind_q[0]    <= tag_kind;
            tag_payload_q[0] <= tag_payload;
        end
    end

    // Later stages shift only while a slot or marker is in flight, so their
    // fields hold while the valid bit beside them is low
    logic tag_clk;

    clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (|tag_valid_q[TAG_DELAY-1:0]),
        .test_mode (test_mode),
        .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_marker_q[TAG_DELAY:1]  <= '0;
            tag_kind_q[TAG_DELAY:1]    <= '0;
            tag_payload_q[TAG_DELAY:1] <= '0;
        end else begin
            tag_marker_q[TAG_DELAY:1]  <= tag_marker_q[TAG_DELAY-1:0];
            tag_kind_q[TAG_DELAY:1]    <= tag_kind_q[TAG_DELAY-1:0];
            tag_payload_q[TAG_DELAY:1] <= tag_payload_q[TAG_DELAY-1:0];
        end
    end

    assign drain_valid  = tag_valid_q[TAG_DELAY];
    assign drain_marker = tag_marker_q[TAG_DELAY];
    assign drain_line   = tag_kind_q[TAG_DELAY];
    assign marker_type  = tag_kind_q[TAG_DELAY];
    assign drain_row    = tag_payload_q[TAG_DELAY][15:8];
    assign drain_slot   = tag_payload_q[TAG_DELAY][4:0];
    assign marker_data  = tag_payload_q[TAG_DELAY];

endmodule
