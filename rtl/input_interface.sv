// ============================================================================
// input_interface.sv    Input bus registers and hit FIFO write
// ============================================================================

module input_interface (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,

    // input bus
    input  logic [15:0] hit_data,
    input  logic [1:0]  hit_type,
    input  logic        hit_valid,
    output logic        hit_ready,

    // hit FIFO write side
    input  logic [8:0]  fifo_space,
    output logic        fifo_write,
    output logic [17:0] fifo_data
);

    logic       accept;
    logic [9:0] committed;

    assign accept = hit_valid & hit_ready;

    // Words committed but not yet counted by the FIFO: the one being written
    // now and the one accepted at this edge. hit_ready may rise only if one
    // more word still fits after both.
    assign committed = {9'd0, fifo_write} + {9'd0, accept};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_ready  <= 1'b0;
            fifo_write <= 1'b0;
            fifo_data  <= '0;
        end else begin
            hit_ready  <= core_ready & ({1'b0, fifo_space} > committed);
            fifo_write <= accept;
            fifo_data  <= {hit_type, hit_data};
        end
    end

endmodule
