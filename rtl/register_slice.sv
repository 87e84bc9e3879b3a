// ============================================================================
// register_slice.sv    Two-entry valid/ready register slice (skid buffer)
// ============================================================================
//
// Cuts the combinational loop between a show-ahead source and a consumer whose
// pop depends on the word it sees. The source's pop is the slice's registered
// room, and the consumer sees the word from a register. One word a cycle still
// passes: the second entry holds the word that arrives in the cycle the
// consumer stops.

module register_slice #(
    parameter int WIDTH = 18
) (
    input  logic             clk,
    input  logic             rst_n,

    // source side, show-ahead
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_pop,

    // consumer side, show-ahead
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_pop
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             in_accept;
    logic             out_free;

    // The source is popped whenever the second entry is empty, so in_pop is a
    // register output and never waits on out_pop.
    assign in_pop    = ~skid_valid;
    assign in_accept = in_valid & ~skid_valid;
    assign out_free  = out_pop | ~out_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            out_valid  <= skid_valid | in_valid;
            skid_valid <= 1'b0;
        end else if (in_accept) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data  <= '0;
            skid_data <= '0;
        end else begin
            if (out_free) begin
                out_data <= skid_valid ? skid_data : in_data;
            end
            if (!out_free && in_accept) begin
                skid_data <= in_data;
            end
        end
    end

endmodule
