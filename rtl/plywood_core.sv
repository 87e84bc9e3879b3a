// ============================================================================
// plywood_core.sv    Core integration between the pads
// ============================================================================

module plywood_core #(
    parameter int FILTER_WIDTH  = 16,
    parameter int DRAIN_CREDITS = 16
) (
    input  logic        core_clk,
    input  logic        io_clk,
    input  logic        rst_n,

    // input bus
    input  logic [15:0] hit_data,
    input  logic [1:0]  hit_type,
    input  logic        hit_valid,
    output logic        hit_ready,

    // output bus
    output logic [15:0] peak_data,
    output logic        peak_valid,
    input  logic        peak_ready,

    output logic        status,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic io_rst_n;

    reset_synchronizer u_reset_core (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_synchronizer u_reset_io (
        .clk        (io_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (io_rst_n)
    );

    // ------------------------------------------------------------------------
    // Input bus and hit FIFO
    // ------------------------------------------------------------------------

    logic        core_ready;
    logic        core_ready_synced;
    logic [8:0]  hit_fifo_space;
    logic        hit_fifo_write;
    logic [17:0] hit_fifo_write_data;
    logic        fifo_word_valid;
    logic [17:0] fifo_word;
    logic        fifo_word_pop;
    logic        word_valid;
    logic [17:0] word;
    logic        word_pop;
    logic        unused_hit_fifo_ready;

    input_interface u_input (
        .clk        (io_clk),
        .rst_n      (io_rst_n),
        .core_ready (core_ready_synced),
        .hit_data   (hit_data),
        .hit_type   (hit_type),
        .hit_valid  (hit_valid),
        .hit_ready  (hit_ready),
        .fifo_space (hit_fifo_space),
        .fifo_write (hit_fifo_write),
        .fifo_data  (hit_fifo_write_data)
    );

    dual_clock_fifo #(
        .WIDTH (18)
    ) u_hit_fifo (
        .write_clk   (io_clk),
        .write_rst_n (io_rst_n),
        .write_valid (hit_fifo_write),
        .write_data  (hit_fifo_write_data),
        .write_space (hit_fifo_space),
        .write_ready (unused_hit_fifo_ready),
        .read_clk    (core_clk),
        .read_rst_n  (core_rst_n),
        .read_valid  (fifo_word_valid),
        .read_data   (fifo_word),
        .read_pop    (fifo_word_pop)
    );

    // The sequencer's pop depends on the word it sees; the slice keeps that
    // decision off the FIFO's spare-queue enables
    register_slice #(
        .WIDTH (18)
    ) u_word_slice (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .in_valid  (fifo_word_valid),
        .in_data   (fifo_word),
        .in_pop    (fifo_word_pop),
        .out_valid (word_valid),
        .out_data  (word),
        .out_pop   (word_pop)
    );

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    logic                        drain_valid;
    logic                        drain_marker;
    logic [16*FILTER_WIDTH-1:0]  drain_pixels;
    logic [7:0]                  drain_row;
    logic [1:0]                  drain_line;
    logic [4:0]                  drain_slot;
    logic [1:0]                  marker_type;
    logic [15:0]                 marker_data;
    logic                        credit_return;
    logic                        flag_order;
    logic                        flag_address;

    accumulator #(
        .FILTER_WIDTH  (FILTER_WIDTH),
        .DRAIN_CREDITS (DRAIN_CREDITS)
    ) u_accumulator (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .word_valid    (word_valid),
        .word_type     (word[17:16]),
        .word_data     (word[15:0]),
        .word_pop      (word_pop),
        .drain_valid   (drain_valid),
        .drain_marker  (drain_marker),
        .drain_pixels  (drain_pixels),
        .drain_row     (drain_row),
        .drain_line    (drain_line),
        .drain_slot    (drain_slot),
        .marker_type   (marker_type),
        .marker_data   (marker_data),
        .credit_return (credit_return),
        .core_ready    (core_ready),
        .flag_order    (flag_order),
        .flag_address  (flag_address)
    );

    // ------------------------------------------------------------------------
    // Peak path and peak FIFO
    // ------------------------------------------------------------------------

    logic        record_valid;
    logic [31:0] record_data;
    logic        record_ready;
    logic [8:0]  unused_peak_fifo_space;
    logic        record_fifo_valid;
    logic [31:0] record_fifo_data;
    logic        record_fifo_pop;

    peak_path #(
        .FILTER_WIDTH  (FILTER_WIDTH),
        .DRAIN_CREDITS (DRAIN_CREDITS)
    ) u_peak_path (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .drain_valid   (drain_valid),
        .drain_marker  (drain_marker),
        .drain_pixels  (drain_pixels),
        .drain_row     (drain_row),
        .drain_line    (drain_line),
        .drain_slot    (drain_slot),
        .marker_type   (marker_type),
        .marker_data   (marker_data),
        .credit_return (credit_return),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .record_ready  (record_ready)
    );

    dual_clock_fifo #(
        .WIDTH (32)
    ) u_peak_fifo (
        .write_clk   (core_clk),
        .write_rst_n (core_rst_n),
        .write_valid (record_valid),
        .write_data  (record_data),
        .write_space (unused_peak_fifo_space),
        .write_ready (record_ready),
        .read_clk    (io_clk),
        .read_rst_n  (io_rst_n),
        .read_valid  (record_fifo_valid),
        .read_data   (record_fifo_data),
        .read_pop    (record_fifo_pop)
    );

    // ------------------------------------------------------------------------
    // Output bus and status
    // ------------------------------------------------------------------------

    output_interface u_output (
        .clk        (io_clk),
        .rst_n      (io_rst_n),
        .fifo_valid (record_fifo_valid),
        .fifo_data  (record_fifo_data),
        .fifo_pop   (record_fifo_pop),
        .peak_data  (peak_data),
        .peak_valid (peak_valid),
        .peak_ready (peak_ready)
    );

    status_output u_status (
        .clk               (io_clk),
        .rst_n             (io_rst_n),
        .flag_order        (flag_order),
        .flag_address      (flag_address),
        .core_ready        (core_ready),
        .core_ready_synced (core_ready_synced),
        .status            (status)
    );

    // ------------------------------------------------------------------------
    // Scan ports
    // ------------------------------------------------------------------------

    logic unused_scan;

    // No chain exists before scan insertion, so each output is test_mode gated
    // against a constant and stays low in func
    assign scan_out[0] = test_mode & 1'b0;
    assign scan_out[1] = test_mode & 1'b0;
    assign scan_out[2] = test_mode & 1'b0;
    assign scan_out[3] = test_mode & 1'b0;

    assign unused_scan = ^{scan_en, scan_in};

endmodule
