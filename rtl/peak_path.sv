// ============================================================================
// peak_path.sv    Drain stream to peak records
// ============================================================================

module peak_path #(
    parameter int FILTER_WIDTH  = 16,
    parameter int DRAIN_CREDITS = 16
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_mode,

    // drain stream
    input  logic                       drain_valid,
    input  logic                       drain_marker,
    input  logic [16*FILTER_WIDTH-1:0] drain_pixels,
    input  logic [7:0]                 drain_row,
    input  logic [1:0]                 drain_line,
    // Bit 4 of the slot is always zero at a filter width of 16
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0]                 drain_slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]                 marker_type,
    input  logic [15:0]                marker_data,
    output logic                       credit_return,

    // peak FIFO write side
    output logic                       record_valid,
    output logic [31:0]                record_data,
    input  logic                       record_ready
);

    localparam int SLOT_BITS    = $clog2(256 / FILTER_WIDTH);
    localparam int PIXEL_BITS   = 16 * FILTER_WIDTH;
    localparam int ENTRY_BITS   = 3 + 8 + SLOT_BITS + PIXEL_BITS;
    localparam int QUEUE_DEPTH  = 10;

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------
    // An entry starts with three control bits: the marker flag and a code,
    // which is the line of a pixel slot and the type of a marker. A marker
    // keeps its data in the low bits of the pixel field.
    logic [1:0]            write_code;
    logic [PIXEL_BITS-1:0] write_payload;
    logic [ENTRY_BITS-1:0] write_entry;
    logic [ENTRY_BITS-4:0] head_entry;
    logic [2:0]            head_control;
    logic                  head_valid;
    logic                  head_pop;

    assign write_code    = drain_marker ? marker_type : drain_line;
    assign write_payload = drain_marker ? PIXEL_BITS'(marker_data) : drain_pixels;
    assign write_entry   = {drain_marker, write_code, drain_row, drain_slot[SLOT_BITS-1:0], write_payload};

    drain_buffer #(
        .WIDTH        (ENTRY_BITS),
        .DEPTH        (DRAIN_CREDITS),
        .CONTROL_BITS (3)
    ) u_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .write_valid  (drain_valid),
        .write_data   (write_entry),
        .read_valid   (head_valid),
        .read_control (head_control),
        .read_data    (head_entry),
        .read_pop     (head_pop)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= head_pop;
        end
    end

    // ------------------------------------------------------------------------
    // Maximum filter
    // ------------------------------------------------------------------------
    logic [7:0]            head_row;
    logic [SLOT_BITS-1:0]  head_slot;
    logic [PIXEL_BITS-1:0] head_pixels;

    assign head_row    = head_entry[PIXEL_BITS+SLOT_BITS +: 8];
    assign head_slot   = head_entry[PIXEL_BITS +: SLOT_BITS];
    assign head_pixels = head_entry[PIXEL_BITS-1:0];

    logic         peak_valid;
    logic         peak_ready;
    logic [1:0]   peak_kind;
    logic [143:0] peak_window;
    logic [7:0]   peak_row;
    logic [7:0]   peak_column;

    maximum_filter #(
        .FILTER_WIDTH (FILTER_WIDTH)
    ) u_filter (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .head_valid       (head_valid),
        .head_marker      (head_control[2]),
        .head_code        (head_control[1:0]),
        .head_pixels      (head_pixels),
        .head_row         (head_row),
        .head_slot        (head_slot),
        .head_pop         (head_pop),
        .peak_valid       (peak_valid),
        .peak_ready       (peak_ready),
        .peak_kind        (peak_kind),
        .peak_window      (peak_window),
        .peak_row         (peak_row),
        .peak_column      (peak_column)
    );

    // ------------------------------------------------------------------------
    // Centroid unit
    // ------------------------------------------------------------------------
    logic        result_valid;
    logic [1:0]  result_kind;
    logic [11:0] result_row_position;
    logic [11:0] result_column_position;
    logic [5:0]  result_intensity;
    logic [15:0] result_marker_data;
    logic        result_release;

    centroid_unit #(
        .OUTPUT_CREDITS (QUEUE_DEPTH)
    ) u_centroid (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .peak_valid             (peak_valid),
        .peak_ready             (peak_ready),
        .peak_kind              (peak_kind),
        .peak_window            (peak_window),
        .peak_row               (peak_row),
        .peak_column            (peak_column),
        .result_valid           (result_valid),
        .result_kind            (result_kind),
        .result_row_position    (result_row_position),
        .result_column_position (result_column_position),
        .result_intensity       (result_intensity),
        .result_marker_data     (result_marker_data),
        .result_release         (result_release)
    );

    // ------------------------------------------------------------------------
    // Record packer
    // ------------------------------------------------------------------------
    record_packer #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_packer (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .result_valid           (result_valid),
        .result_kind            (result_kind),
        .result_row_position    (result_row_position),
        .result_column_position (result_column_position),
        .result_intensity       (result_intensity),
        .result_marker_data     (result_marker_data),
        .result_release         (result_release),
        .record_valid           (record_valid),
        .record_data            (record_data),
        .record_ready           (record_ready)
    );

endmodule
