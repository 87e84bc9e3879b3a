// ============================================================================
// drain_buffer.sv    Show-ahead entry buffer in front of the filter
// ============================================================================

module drain_buffer #(
    parameter int WIDTH        = 272,
    parameter int DEPTH        = 16,
    parameter int CONTROL_BITS = 3
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_mode,
    input  logic                          write_valid,
    input  logic [WIDTH-1:0]              write_data,
    output logic                          read_valid,
    output logic [CONTROL_BITS-1:0]       read_control,
    output logic [WIDTH-CONTROL_BITS-1:0] read_data,
    input  logic                          read_pop
);

    localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_BITS   = $clog2(DEPTH + 1);

    localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   occupancy;
    logic [WIDTH-1:0]        entries [DEPTH];

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    // Each entry sits behind its own clock gate so that the write enable
    // drives one gate cell instead of a mux in front of every flop.
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
        logic             entry_clk;
        logic [WIDTH-1:0] data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (write_valid && (write_pointer == POINTER_BITS'(i))),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= write_data;
            end
        end

        assign entries[i] = data;
    end

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------
    logic [POINTER_BITS-1:0] following_pointer;
    logic                    single_entry;

    assign following_pointer = (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
    assign single_entry      = occupancy == COUNT_BITS'(1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            occupancy     <= '0;
            read_valid    <= 1'b0;
        end else begin
            if (write_valid) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
            end
            if (read_pop) begin
                read_pointer <= following_pointer;
            end
            occupancy  <= occupancy + COUNT_BITS'(write_valid) - COUNT_BITS'(read_pop);
            read_valid <= write_valid || (read_valid && !(single_entry && read_pop));
        end
    end

    // ------------------------------------------------------------------------
    // Head control bits
    // ------------------------------------------------------------------------
    // The top bits of the head entry are kept in a register of their own.
    // The pop decision depends on them and selects their next value, so
    // this keeps the read mux out of that loop.
    logic [CONTROL_BITS-1:0] following_control;
    logic                    head_from_write;

    assign following_control = entries[following_pointer][WIDTH-1 -: CONTROL_BITS];
    assign head_from_write   = !read_valid || (single_entry && read_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_control <= '0;
        end else if (head_from_write) begin
            read_control <= write_data[WIDTH-1 -: CONTROL_BITS];
        end else if (read_pop) begin
            read_control <= following_control;
        end
    end

    assign read_data = entries[read_pointer][WIDTH-CONTROL_BITS-1:0];

endmodule
