// ============================================================================
// accumulator_bank.sv    One accumulator bank and its read-modify-write loop
// ============================================================================

module accumulator_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Operation from the crossbar
    input  logic        request_read,
    input  logic        request_write,
    input  logic        request_zero,
    input  logic        request_drain,
    input  logic [7:0]  request_address,
    input  logic [15:0] request_increment,

    // Word read by a drain, zero otherwise
    output logic [31:0] drain_data
);

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    logic        request_read_q;
    logic        request_write_q;
    logic        request_zero_q;
    logic        request_drain_q;
    logic [7:0]  request_address_q;
    logic [15:0] request_increment_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_read_q      <= 1'b0;
            request_write_q     <= 1'b0;
            request_zero_q      <= 1'b0;
            request_drain_q     <= 1'b0;
            request_address_q   <= 8'd0;
            request_increment_q <= 16'd0;
        end else begin
            request_read_q      <= request_read;
            request_write_q     <= request_write;
            request_zero_q      <= request_zero;
            request_drain_q     <= request_drain;
            request_address_q   <= request_address;
            request_increment_q <= request_increment;
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline clock
    // ------------------------------------------------------------------------

    logic        read_write_q;
    logic        read_drain_q;
    logic        update_write_q;
    logic        update_drain_q;
    logic        result_write_q;
    logic        pipeline_busy;
    logic        pipeline_clk;

    // One gate for every stage behind the request register, so that the bank
    // loop has no gate boundary. A zero operation always writes and every
    // read writes or drains, so those bits are left out of the enable.
    assign pipeline_busy = request_write_q || request_drain_q
                        || read_write_q || read_drain_q
                        || update_write_q || update_drain_q
                        || result_write_q;

    clock_gate u_pipeline_gate (
        .clk       (clk),
        .enable    (pipeline_busy),
        .test_mode (test_mode),
        .gated_clk (pipeline_clk)
    );

    // ------------------------------------------------------------------------
    // Read stage, the cycle in which the macro reads
    // ------------------------------------------------------------------------

    logic        read_zero_q;
    logic [7:0]  read_address_q;
    logic [15:0] read_increment_q;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_write_q     <= 1'b0;
            read_zero_q      <= 1'b0;
            read_drain_q     <= 1'b0;
            read_address_q   <= 8'd0;
            read_increment_q <= 16'd0;
        end else begin
            read_write_q     <= request_write_q;
            read_zero_q      <= request_zero_q;
            read_drain_q     <= request_drain_q;
            read_address_q   <= request_address_q;
            read_increment_q <= request_increment_q;
        end
    end

    // ------------------------------------------------------------------------
    // Update stage and result registers
    // ------------------------------------------------------------------------

    logic        update_zero_q;
    logic [7:0]  update_address_q;
    logic [15:0] update_increment_q;
    logic        forward_newer_q;
    logic        forward_older_q;
    logic [31:0] read_data;
    logic [31:0] read_data_q;
    logic [31:0] result;
    logic [31:0] result_newer_q;
    logic [31:0] result_older_q;
    logic [7:0]  result_address_q;

    // Forward compares, one cycle ahead of the select they drive
    logic match_newer;
    logic match_older;

    assign match_newer = update_write_q && (update_address_q == read_address_q);
    assign match_older = result_write_q && (result_address_q == read_address_q);

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_write_q     <= 1'b0;
            update_zero_q      <= 1'b0;
            update_drain_q     <= 1'b0;
            update_address_q   <= 8'd0;
            update_increment_q <= 16'd0;
            forward_newer_q    <= 1'b0;
            forward_older_q    <= 1'b0;
        end else begin
            update_write_q     <= read_write_q;
            update_zero_q      <= read_zero_q;
            update_drain_q     <= read_drain_q;
            update_address_q   <= read_address_q;
            update_increment_q <= read_increment_q;
            forward_newer_q    <= match_newer;
            forward_older_q    <= match_older;
        end
    end

    // Read register right at the macro pins
    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_q <= 32'd0;
        end else begin
            read_data_q <= read_data;
        end
    end

    // Forward select
    logic [31:0] operand_stored;
    logic [31:0] operand;

    assign operand_stored = forward_older_q ? result_older_q : read_data_q;
    assign operand        = forward_newer_q ? result_newer_q : operand_stored;

    // Saturating adds, one per pixel
    logic [15:0] sum_low;
    logic [15:0] sum_high;

    saturating_adder u_adder_low (
        .operand   (operand[15:0]),
        .increment (update_increment_q[7:0]),
        .result    (sum_low)
    );

    saturating_adder u_adder_high (
        .operand   (operand[31:16]),
        .increment (update_increment_q[15:8]),
        .result    (sum_high)
    );

    assign result = update_zero_q ? 32'd0 : {sum_high, sum_low};

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_newer_q   <= 32'd0;
            result_older_q   <= 32'd0;
            result_write_q   <= 1'b0;
            result_address_q <= 8'd0;
        end else begin
            result_newer_q   <= result;
            result_older_q   <= result_newer_q;
            result_write_q   <= update_write_q;
            result_address_q <= update_address_q;
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    sram_2p_256x32 u_memory (
        .write_clk     (clk),
        .write_enable  (update_write_q),
        .write_address (update_address_q),
        .write_data    (result),
        .read_clk      (clk),
        .read_enable   (request_read_q),
        .read_address  (request_address_q),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Drain output
    // ------------------------------------------------------------------------

    // The value before any clear, masked so that idle banks add nothing to the bus
    assign drain_data = update_drain_q ? operand : 32'd0;

endmodule
