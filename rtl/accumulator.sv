// ============================================================================
// accumulator.sv    Sequencer, lanes, crossbar and the eight banks
// ============================================================================

module accumulator #(
    parameter int FILTER_WIDTH  = 16,
    parameter int DRAIN_CREDITS = 16
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_mode,

    // Hit FIFO, show-ahead
    input  logic                       word_valid,
    input  logic [1:0]                 word_type,
    input  logic [15:0]                word_data,
    output logic                       word_pop,

    // Drain stream to the peak path
    output logic                       drain_valid,
    output logic                       drain_marker,
    output logic [16*FILTER_WIDTH-1:0] drain_pixels,
    output logic [7:0]                 drain_row,
    output logic [1:0]                 drain_line,
    output logic [4:0]                 drain_slot,
    output logic [1:0]                 marker_type,
    output logic [15:0]                marker_data,
    input  logic                       credit_return,

    output logic                       core_ready,
    output logic                       flag_order,
    output logic                       flag_address
);

    // ------------------------------------------------------------------------
    // Sequencer and configuration
    // ------------------------------------------------------------------------

    logic        config_write;
    logic        config_read;
    logic [7:0]  config_address;
    logic [7:0]  config_write_data;
    logic [7:0]  config_read_data;
    logic        load_working;
    logic        set_order;
    logic        frame_open;
    logic        frame_clear;
    logic [1:0]  working_rows;
    logic [14:0] threshold;
    logic        lane0_valid;
    logic        lane1_valid;
    logic [7:0]  hit_row;
    logic [7:0]  hit_column;
    logic [2:0]  row_index0;
    logic [2:0]  row_index1;
    logic [55:0] template_row0;
    logic [55:0] template_row1;
    logic [7:0]  drain_request_banks;
    logic        drain_request_read;
    logic        drain_request_write;
    logic        drain_request_zero;
    logic        drain_request_drain;
    logic [7:0]  drain_request_address;

    row_sequencer #(
        .FILTER_WIDTH  (FILTER_WIDTH),
        .DRAIN_CREDITS (DRAIN_CREDITS)
    ) u_sequencer (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .word_valid            (word_valid),
        .word_type             (word_type),
        .word_data             (word_data),
        .word_pop              (word_pop),
        .config_write          (config_write),
        .config_read           (config_read),
        .config_address        (config_address),
        .config_write_data     (config_write_data),
        .config_read_data      (config_read_data),
        .load_working          (load_working),
        .set_order             (set_order),
        .frame_open            (frame_open),
        .frame_clear           (frame_clear),
        .working_rows          (working_rows),
        .threshold             (threshold),
        .lane0_valid           (lane0_valid),
        .lane1_valid           (lane1_valid),
        .hit_row               (hit_row),
        .hit_column            (hit_column),
        .row_index0            (row_index0),
        .row_index1            (row_index1),
        .drain_request_banks   (drain_request_banks),
        .drain_request_read    (drain_request_read),
        .drain_request_write   (drain_request_write),
        .drain_request_zero    (drain_request_zero),
        .drain_request_drain   (drain_request_drain),
        .drain_request_address (drain_request_address),
        .drain_valid           (drain_valid),
        .drain_marker          (drain_marker),
        .drain_row             (drain_row),
        .drain_line            (drain_line),
        .drain_slot            (drain_slot),
        .marker_type           (marker_type),
        .marker_data           (marker_data),
        .credit_return         (credit_return),
        .core_ready            (core_ready)
    );

    config_registers u_config (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .write_enable  (config_write),
        .read_enable   (config_read),
        .address       (config_address),
        .write_data    (config_write_data),
        .read_data     (config_read_data),
        .load_working  (load_working),
        .set_order     (set_order),
        .frame_open    (frame_open),
        .frame_clear   (frame_clear),
        .row_index0    (row_index0),
        .row_index1    (row_index1),
        .template_row0 (template_row0),
        .template_row1 (template_row1),
        .working_rows  (working_rows),
        .threshold     (threshold),
        .flag_order    (flag_order),
        .flag_address  (flag_address)
    );

    // ------------------------------------------------------------------------
    // Scatter lanes
    // ------------------------------------------------------------------------

    logic [3:0]       lane0_pair_valid;
    logic [3:0][2:0]  lane0_pair_bank;
    logic [3:0][7:0]  lane0_pair_address;
    logic [3:0][15:0] lane0_pair_increment;
    logic [3:0]       lane1_pair_valid;
    logic [3:0][2:0]  lane1_pair_bank;
    logic [3:0][7:0]  lane1_pair_address;
    logic [3:0][15:0] lane1_pair_increment;

    // Template row i lies at row offset i - 3
    scatter_lane u_lane0 (
        .valid          (lane0_valid),
        .hit_row        (hit_row),
        .hit_column     (hit_column),
        .row_offset     (row_index0 - 3'd3),
        .coefficients   (template_row0),
        .pair_valid     (lane0_pair_valid),
        .pair_bank      (lane0_pair_bank),
        .pair_address   (lane0_pair_address),
        .pair_increment (lane0_pair_increment)
    );

    scatter_lane u_lane1 (
        .valid          (lane1_valid),
        .hit_row        (hit_row),
        .hit_column     (hit_column),
        .row_offset     (row_index1 - 3'd3),
        .coefficients   (template_row1),
        .pair_valid     (lane1_pair_valid),
        .pair_bank      (lane1_pair_bank),
        .pair_address   (lane1_pair_address),
        .pair_increment (lane1_pair_increment)
    );

    // ------------------------------------------------------------------------
    // Crossbar and banks
    // ------------------------------------------------------------------------

    logic [7:0]       bank_read;
    logic [7:0]       bank_write;
    logic [7:0]       bank_zero;
    logic [7:0]       bank_drain;
    logic [7:0][7:0]  bank_address;
    logic [7:0][15:0] bank_increment;
    logic [7:0][31:0] bank_drain_data;

    bank_crossbar #(
        .FILTER_WIDTH (FILTER_WIDTH)
    ) u_crossbar (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .scatter_valid         (lane0_valid),
        .lane0_valid           (lane0_pair_valid),
        .lane0_bank            (lane0_pair_bank),
        .lane0_address         (lane0_pair_address),
        .lane0_increment       (lane0_pair_increment),
        .lane1_valid           (lane1_pair_valid),
        .lane1_bank            (lane1_pair_bank),
        .lane1_address         (lane1_pair_address),
        .lane1_increment       (lane1_pair_increment),
        .drain_request_banks   (drain_request_banks),
        .drain_request_read    (drain_request_read),
        .drain_request_write   (drain_request_write),
        .drain_request_zero    (drain_request_zero),
        .drain_request_drain   (drain_request_drain),
        .drain_request_address (drain_request_address),
        .bank_read             (bank_read),
        .bank_write            (bank_write),
        .bank_zero             (bank_zero),
        .bank_drain            (bank_drain),
        .bank_address          (bank_address),
        .bank_increment        (bank_increment),
        .bank_drain_data       (bank_drain_data),
        .drain_pixels          (drain_pixels)
    );

    for (genvar b = 0; b < 8; b++) begin : gen_bank
        accumulator_bank u_bank (
            .clk               (clk),
            .rst_n             (rst_n),
            .test_mode         (test_mode),
            .request_read      (bank_read[b]),
            .request_write     (bank_write[b]),
            .request_zero      (bank_zero[b]),
            .request_drain     (bank_drain[b]),
            .request_address   (bank_address[b]),
            .request_increment (bank_increment[b]),
            .drain_data        (bank_drain_data[b])
        );
    end

endmodule
