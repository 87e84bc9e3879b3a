// ============================================================================
// output_interface.sv    Peak FIFO records out as two half words
// ============================================================================

module output_interface (
    input  logic        clk,
    input  logic        rst_n,

    // peak FIFO read side
    input  logic        fifo_valid,
    input  logic [31:0] fifo_data,
    output logic        fifo_pop,

    // output bus
    output logic [15:0] peak_data,
    output logic        peak_valid,
    input  logic        peak_ready
);

    logic low_half;
    logic load;

    // The record stays at the FIFO head until its low half is loaded
    assign load     = fifo_valid & (~peak_valid | peak_ready);
    assign fifo_pop = load & low_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
            peak_data  <= '0;
            low_half   <= 1'b0;
        end else if (load) begin
            peak_valid <= 1'b1;
            peak_data  <= low_half ? fifo_data[15:0] : fifo_data[31:16];
            low_half   <= ~low_half;
        end else if (peak_ready) begin
            peak_valid <= 1'b0;
        end
    end

endmodule
