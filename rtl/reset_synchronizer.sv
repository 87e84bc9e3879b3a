// ============================================================================
// reset_synchronizer.sv    Asynchronous assert, synchronous release
// ============================================================================

module reset_synchronizer (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // In test every flop must see rst_n alone, so the synchronizer is bypassed
    assign rst_n_sync = test_mode ? rst_n : stage2_q;

endmodule
