// ============================================================================
// bank_crossbar.sv    Lane and drain routing to the banks, drain bus
// ============================================================================

module bank_crossbar #(
    parameter int FILTER_WIDTH = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_mode,

    // Pair requests of both lanes, with the sequencer's lane command
    input  logic                         scatter_valid,
    input  logic [3:0]                   lane0_valid,
    input  logic [3:0][2:0]              lane0_bank,
    input  logic [3:0][7:0]              lane0_address,
    input  logic [3:0][15:0]             lane0_increment,
    input  logic [3:0]                   lane1_valid,
    input  logic [3:0][2:0]              lane1_bank,
    input  logic [3:0][7:0]              lane1_address,
    input  logic [3:0][15:0]             lane1_increment,

    // Drain and clear requests from the sequencer
    input  logic [7:0]                   drain_request_banks,
    input  logic                         drain_request_read,
    input  logic                         drain_request_write,
    input  logic                         drain_request_zero,
    input  logic                         drain_request_drain,
    input  logic [7:0]                   drain_request_address,

    // Bank requests, into the request registers in the channels
    output logic [7:0]                   bank_read,
    output logic [7:0]                   bank_write,
    output logic [7:0]                   bank_zero,
    output logic [7:0]                   bank_drain,
    output logic [7:0][7:0]              bank_address,
    output logic [7:0][15:0]             bank_increment,

    // Drain bus
    input  logic [7:0][31:0]             bank_drain_data,
    output logic [16*FILTER_WIDTH-1:0]   drain_pixels
);

    // Cycles from the spine request register to the channel drain register
    localparam int PARITY_STAGES = 4;

    // ------------------------------------------------------------------------
    // Gated clocks
    // ------------------------------------------------------------------------

    // Lane 1 is valid only together with lane 0, so the sequencer's lane 0
    // command opens the lane fields for both lanes
    logic lane_clk;

    clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (scatter_valid),
        .test_mode (test_mode),
        .gated_clk (lane_clk)
    );

    // Drain flow, one bit a cycle from the spine request register on. Each
    // drain register stays open for one cycle after its data, so that it
    // loads the zero of the idle banks exactly as a free register would.
    logic [PARITY_STAGES:0] drain_flow_q;
    logic                   channel_open;
    logic                   spine_clk;

    assign channel_open = drain_flow_q[PARITY_STAGES-2] || drain_flow_q[PARITY_STAGES-1];

    clock_gate u_spine_gate (
        .clk       (clk),
        .enable    (drain_flow_q[PARITY_STAGES-1] || drain_flow_q[PARITY_STAGES]),
        .test_mode (test_mode),
        .gated_clk (spine_clk)
    );

    // ------------------------------------------------------------------------
    // Spine request register
    // ------------------------------------------------------------------------

    logic [3:0]       lane0_valid_q;
    logic [3:0][2:0]  lane0_bank_q;
    logic [3:0][7:0]  lane0_address_q;
    logic [3:0][15:0] lane0_increment_q;
    logic [3:0]       lane1_valid_q;
    logic [3:0][2:0]  lane1_bank_q;
    logic [3:0][7:0]  lane1_address_q;
    logic [3:0][15:0] lane1_increment_q;
    logic [7:0]       drain_banks_q;
    logic             drain_read_q;
    logic             drain_write_q;
    logic             drain_zero_q;
    logic             drain_drain_q;
    logic [7:0]       drain_address_q;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0_bank_q      <= '0;
            lane0_address_q   <= '0;
            lane0_increment_q <= '0;
            lane1_bank_q      <= '0;
            lane1_address_q   <= '0;
            lane1_increment_q <= '0;
        end else begin
            lane0_bank_q      <= lane0_bank;
            lane0_address_q   <= lane0_address;
            lane0_increment_q <= lane0_increment;
            lane1_bank_q      <= lane1_bank;
            lane1_address_q   <= lane1_address;
            lane1_increment_q <= lane1_increment;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0_valid_q     <= '0;
            lane1_valid_q     <= '0;
            drain_banks_q     <= '0;
            drain_read_q      <= 1'b0;
            drain_write_q     <= 1'b0;
            drain_zero_q      <= 1'b0;
            drain_drain_q     <= 1'b0;
            drain_address_q   <= '0;
        end else begin
            lane0_valid_q     <= lane0_valid;
            lane1_valid_q     <= lane1_valid;
            drain_banks_q     <= drain_request_banks;
            drain_read_q      <= drain_request_read;
            drain_write_q     <= drain_request_write;
            drain_zero_q      <= drain_request_zero;
            drain_drain_q     <= drain_request_drain;
            drain_address_q   <= drain_request_address;
        end
    end

    // ------------------------------------------------------------------------
    // Routing to the banks
    // ------------------------------------------------------------------------

    // The sequencer never mixes lanes and drains in one cycle, and the lanes
    // always hit disjoint banks, so each bank has at most one source
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            logic lane_select;

            lane_select       = 1'b0;
            bank_address[b]   = drain_banks_q[b] ? drain_address_q : 8'd0;
            bank_increment[b] = 16'd0;
            for (int j = 0; j < 4; j++) begin
                if (lane0_valid_q[j] && lane0_bank_q[j] == 3'(b)) begin
                    lane_select       = 1'b1;
                    bank_address[b]   = bank_address[b] | lane0_address_q[j];
                    bank_increment[b] = bank_increment[b] | lane0_increment_q[j];
                end
                if (lane1_valid_q[j] && lane1_bank_q[j] == 3'(b)) begin
                    lane_select       = 1'b1;
                    bank_address[b]   = bank_address[b] | lane1_address_q[j];
                    bank_increment[b] = bank_increment[b] | lane1_increment_q[j];
                end
            end
            bank_read[b]  = lane_select || (drain_banks_q[b] && drain_read_q);
            bank_write[b] = lane_select || (drain_banks_q[b] && drain_write_q);
            bank_zero[b]  = drain_banks_q[b] && drain_zero_q;
            bank_drain[b] = drain_banks_q[b] && drain_drain_q;
        end
    end

    // ------------------------------------------------------------------------
    // Row parity and drain flow, carried along to the drain bus
    // ------------------------------------------------------------------------

    logic [PARITY_STAGES-1:0] parity_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_q     <= '0;
            drain_flow_q <= '0;
        end else begin
            parity_q     <= {parity_q[PARITY_STAGES-2:0], drain_address_q[4]};
            drain_flow_q <= {drain_flow_q[PARITY_STAGES-1:0], |drain_banks_q};
        end
    end

    // ------------------------------------------------------------------------
    // Channel drain register
    // ------------------------------------------------------------------------

    logic [7:0][31:0] channel_data_q;

    // One gate for each bank, so that each gate can sit in its own channel
    for (genvar b = 0; b < 8; b++) begin : gen_channel
        logic channel_clk;

        clock_gate u_channel_gate (
            .clk       (clk),
            .enable    (channel_open),
            .test_mode (test_mode),
            .gated_clk (channel_clk)
        );

        always_ff @(posedge channel_clk or negedge rst_n) begin
            if (!rst_n) begin
                channel_data_q[b] <= '0;
            end else begin
                channel_data_q[b] <= bank_drain_data[b];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column order and spine drain register
    // ------------------------------------------------------------------------

    logic [16*FILTER_WIDTH-1:0] column_data;

    // Banks that did not drain give zero, so a half segment is the OR of the
    // two bank groups. A full segment turns by four banks on odd rows.
    always_comb begin
        for (int j = 0; j < FILTER_WIDTH / 2; j++) begin
            if (FILTER_WIDTH == 16) begin
                column_data[32*j +: 32] = parity_q[PARITY_STAGES-1] ? channel_data_q[(j + 4) % 8]
                                                                      : channel_data_q[j];
            end else begin
                column_data[32*j +: 32] = channel_data_q[j] | channel_data_q[j + 4];
            end
        end
    end

    always_ff @(posedge spine_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_pixels <= '0;
        end else begin
            drain_pixels <= column_data;
        end
    end

endmodule
