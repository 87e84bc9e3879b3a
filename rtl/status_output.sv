// ============================================================================
// status_output.sv    Core flags into the I/O clock domain
// ============================================================================

module status_output (
    input  logic clk,
    input  logic rst_n,
    input  logic flag_order,
    input  logic flag_address,
    input  logic core_ready,
    output logic core_ready_synced,
    output logic status
);

    logic flag_order_synced;
    logic flag_address_synced;

    // Each flag crosses on its own, so that no core-domain gate sits in front
    // of a synchronizer
    synchronizer #(
        .WIDTH (1)
    ) u_sync_flag_order (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (flag_order),
        .q     (flag_order_synced)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_sync_flag_address (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (flag_address),
        .q     (flag_address_synced)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_sync_core_ready (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_ready_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 1'b0;
        end else begin
            status <= flag_order_synced | flag_address_synced;
        end
    end

endmodule
