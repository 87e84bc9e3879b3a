// ============================================================================
// scan_flush_tb.sv    Scan flush through all four chains at once
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam real PERIOD    = 40.0;
    localparam int  WALK_GAPS = 10;
    localparam int  WALK_BITS = WALK_GAPS * (WALK_GAPS + 3) / 2;

    logic       core_clk  = 1'b0;
    logic       io_clk    = 1'b0;
    logic       rst_n     = 1'b0;
    logic       test_mode = 1'b1;
    logic       scan_en   = 1'b1;
    logic [3:0] scan_in   = 4'd0;

    wire        hit_ready;
    wire [15:0] peak_data;
    wire        peak_valid;
    wire        status;
    wire [3:0]  scan_out;

    plywood dut (
        .core_clk   (core_clk),
        .io_clk     (io_clk),
        .rst_n      (rst_n),
        .hit_data   (16'd0),
        .hit_type   (2'd0),
        .hit_valid  (1'b0),
        .hit_ready  (hit_ready),
        .peak_data  (peak_data),
        .peak_valid (peak_valid),
        .peak_ready (1'b0),
        .status     (status),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------
    // 0011 repeated over the chain's length, then a one after each of the gaps
    // 1 to WALK_GAPS, then zeros. The gaps all differ, so any other latency than
    // the chain's length shows as a mismatch.

    function automatic logic pattern(input int position, input int length);
        int offset;
        if (position < length) begin
            return position % 4 >= 2;
        end
        offset = position - length;
        for (int gap = 1; gap <= WALK_GAPS; gap++) begin
            if (offset < gap) begin
                return 1'b0;
            end
            if (offset == gap) begin
                return 1'b1;
            end
            offset -= gap + 1;
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Chains
    // ------------------------------------------------------------------------
    // Each chain takes its scan input on the falling edge of its clock, so the
    // input is stable at the rising edge. After k rising edges scan_out must
    // show the bit that went in length edges earlier.

    int   length [4];
    int   edges [4];
    int   checked [4];
    int   mismatches [4];
    logic shifting = 1'b0;

    task automatic shift(input int chain);
        logic expected;
        if (edges[chain] >= length[chain] && edges[chain] < 2 * length[chain] + WALK_BITS) begin
            expected = pattern(edges[chain] - length[chain], length[chain]);
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
                mismatches[chain]++;
                if (mismatches[chain] <= 5) begin
                    $display("SCAN_FLUSH ERROR chain %0d after %0d edges: scan_out %b, expected %b",
                             chain, edges[chain], scan_out[chain], expected);
                end
            end
        end
        scan_in[chain] = pattern(edges[chain], length[chain]);
    endtask

    always @(negedge core_clk) begin
        if (shifting) begin
            for (int chain = 0; chain < 3; chain++) begin
                shift(chain);
            end
        end
    end

    always @(posedge core_clk) begin
        if (shifting) begin
            for (int chain = 0; chain < 3; chain++) begin
                edges[chain]++;
            end
        end
    end

    always @(negedge io_clk) begin
        if (shifting) begin
            shift(3);
        end
    end

    always @(posedge io_clk) begin
        if (shifting) begin
            edges[3]++;
        end
    end

    // ------------------------------------------------------------------------
    // Reset pins during shift
    // ------------------------------------------------------------------------
    // reset_nets.svh comes from the netlist: every net on a flop's reset pin,
    // packed into reset_pins, with their names in reset_names.

    `include "reset_nets.svh"

    logic monitoring = 1'b0;
    int   clears = 0;

    always @(reset_pins) begin
        if (monitoring && reset_pins != '1) begin
            clears++;
            if (clears <= 5) begin
                for (int net = 0; net < RESET_NET_COUNT; net++) begin
                    if (!reset_pins[net]) begin
                        $display("SCAN_FLUSH ERROR at %0.1f ns: reset net %s low during shift with rst_n high",
                                 $realtime, reset_names[net]);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // rst_n is released with both clocks stopped, as the integration notes
    // require in test mode, and stays high through the shift. The I/O clock
    // runs a quarter period behind the core clock.

    int cycles;
    int errors;

    initial begin
        for (int chain = 0; chain < 4; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("SCAN_FLUSH ERROR no length for chain %0d", chain);
                $display("SCAN_FLUSH FAIL");
                $finish;
            end
        end

        // The first rising edge takes position 0 of each pattern
        for (int chain = 0; chain < 4; chain++) begin
            scan_in[chain] = pattern(0, length[chain]);
        end

        #100;
        rst_n = 1'b1;
        #100;
        monitoring = 1'b1;
        shifting = 1'b1;
        cycles = 0;
        for (int chain = 0; chain < 4; chain++) begin
            cycles = length[chain] > cycles ? length[chain] : cycles;
        end
        cycles = 2 * cycles + WALK_BITS + 1;
        fork
            repeat (cycles) begin
                #(PERIOD / 2.0) core_clk = 1'b1;
                #(PERIOD / 2.0) core_clk = 1'b0;
            end
            begin
                #(PERIOD / 4.0);
                repeat (cycles) begin
                    #(PERIOD / 2.0) io_clk = 1'b1;
                    #(PERIOD / 2.0) io_clk = 1'b0;
                end
            end
        join
        monitoring = 1'b0;

        errors = clears;
        for (int chain = 0; chain < 4; chain++) begin
            $display("SCAN_FLUSH chain %0d on %0s, length %0d: %0d bits checked, %0d mismatches",
                     chain, chain == 3 ? "io_clk" : "core_clk", length[chain], checked[chain], mismatches[chain]);
            if (checked[chain] != length[chain] + WALK_BITS) begin
                $display("SCAN_FLUSH ERROR chain %0d checked %0d bits of %0d", chain, checked[chain],
                         length[chain] + WALK_BITS);
                errors++;
            end
            errors += mismatches[chain];
        end
        $display("SCAN_FLUSH %0d reset nets watched, %0d clears during shift", RESET_NET_COUNT, clears);
        $display("SCAN_FLUSH %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
