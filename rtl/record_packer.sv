// ============================================================================
// record_packer.sv    Output records and the queue to the peak FIFO
// ============================================================================

module record_packer #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // results from the centroid unit
    input  logic        result_valid,
    input  logic [1:0]  result_kind,
    input  logic [11:0] result_row_position,
    input  logic [11:0] result_column_position,
    input  logic [5:0]  result_intensity,
    input  logic [15:0] result_marker_data,
    output logic        result_release,

    // peak FIFO write side
    output logic        record_valid,
    output logic [31:0] record_data,
    input  logic        record_ready
);

    localparam int POINTER_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
    localparam int COUNT_BITS   = $clog2(QUEUE_DEPTH + 1);

    localparam logic [1:0] KIND_PEAK      = 2'd0;
    localparam logic [1:0] KIND_READ_BACK = 2'd1;

    localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(QUEUE_DEPTH - 1);

    // ------------------------------------------------------------------------
    // Record formats
    // ------------------------------------------------------------------------
    logic [15:0] peak_count;
    logic [31:0] record;

    always_comb begin
        if (result_kind == KIND_PEAK) begin
            record = {2'b00, result_row_position, result_column_position, result_intensity};
        end else if (result_kind == KIND_READ_BACK) begin
            record = {2'b01, 14'd0, result_marker_data};
        end else begin
            record = {2'b10, result_marker_data[13:0], peak_count};
        end
    end

    // ------------------------------------------------------------------------
    // Peak count of the frame
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_count <= '0;
        end else if (result_valid) begin
            if (result_kind == KIND_PEAK) begin
                peak_count <= peak_count + 1'b1;
            end else if (result_kind != KIND_READ_BACK) begin
                peak_count <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    // The centroid unit holds one credit for each entry, so a result always
    // finds room here
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   occupancy;
    logic [31:0]             entries [QUEUE_DEPTH];
    logic                    pop;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
        logic        entry_clk;
        logic [31:0] data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (result_valid && (write_pointer == POINTER_BITS'(i))),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= record;
            end
        end

        assign entries[i] = data;
    end

    assign pop = record_valid && record_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            occupancy     <= '0;
            record_valid  <= 1'b0;
        end else begin
            if (result_valid) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
            end
            occupancy    <= occupancy + COUNT_BITS'(result_valid) - COUNT_BITS'(pop);
            record_valid <= (occupancy + COUNT_BITS'(result_valid) - COUNT_BITS'(pop)) != '0;
        end
    end

    assign record_data    = entries[read_pointer];
    assign result_release = pop;

endmodule
