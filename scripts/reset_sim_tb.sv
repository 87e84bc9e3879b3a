// ============================================================================
// reset_sim_tb.sv    Four-state reset testbench of the chip top
// ============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

    localparam real CORE_PERIOD    = 7.299;
    localparam real IO_PERIOD      = 20.0;
    localparam int  READY_CYCLES   = 258;
    localparam int  TIMEOUT_CYCLES = 400;

    // The data bus alone is left unknown
    logic        core_clk   = 1'b0;
    logic        io_clk     = 1'b0;
    logic        rst_n      = 1'b1;
    logic [15:0] hit_data   = 16'bx;
    logic [1:0]  hit_type   = 2'd0;
    logic        hit_valid  = 1'b0;
    logic        peak_ready = 1'b1;
    logic        test_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic [3:0]  scan_in    = 4'd0;

    wire         hit_ready;
    wire  [15:0] peak_data;
    wire         peak_valid;
    wire         status;
    wire  [3:0]  scan_out;

    plywood dut (
        .core_clk   (core_clk),
        .io_clk     (io_clk),
        .rst_n      (rst_n),
        .hit_data   (hit_data),
        .hit_type   (hit_type),
        .hit_valid  (hit_valid),
        .hit_ready  (hit_ready),
        .peak_data  (peak_data),
        .peak_valid (peak_valid),
        .peak_ready (peak_ready),
        .status     (status),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

    // The I/O clock starts a quarter period late so that the edges of the two
    // clocks never coincide
    initial begin
        #(IO_PERIOD / 4.0);
        forever #(IO_PERIOD / 2.0) io_clk = !io_clk;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [6:0] control;
    logic       checking    = 1'b0;
    logic       ready_seen  = 1'b0;
    int         errors      = 0;
    int         core_cycles = 0;
    realtime    check_start;

    assign control = {hit_ready, peak_valid, status, scan_out};

    task automatic report(input string what);
        errors++;
        if (errors <= 20) begin
            $display("RESET_SIM ERROR at %0.3f ns: %s (hit_ready %b peak_valid %b status %b scan_out %b)",
                     $realtime, what, hit_ready, peak_valid, status, scan_out);
        end
    endtask

    task automatic check_control();
        if (!checking) begin
            return;
        end
        if ((^control) === 1'bx) begin
            report("control output X or Z");
        end
        if (peak_valid !== 1'b0) begin
            report("peak_valid not at its reset value 0");
        end
        if (status !== 1'b0) begin
            report("status not at its reset value 0");
        end
        if (scan_out !== 4'b0000) begin
            report("scan_out not at its reset value 0");
        end
        if (ready_seen && hit_ready !== 1'b1) begin
            report("hit_ready fell without any word sent");
        end
        if (!ready_seen && hit_ready !== 1'b0) begin
            report("hit_ready not at its reset value 0");
        end
    endtask

    always @(control) begin
        check_control();
    end

    always @(core_clk or io_clk) begin
        check_control();
    end

    always @(posedge core_clk) begin
        core_cycles++;
    end

    always @(posedge hit_ready) begin
        if (checking && !ready_seen && rst_n === 1'b1) begin
            ready_seen = 1'b1;
            $display("RESET_SIM hit_ready rose at %0.3f ns, %0d core_clk cycles after release",
                     $realtime, core_cycles);
            if (core_cycles < READY_CYCLES) begin
                report($sformatf("hit_ready rose before %0d core_clk cycles", READY_CYCLES));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Both clocks run from the start and the flops power up unknown. Checks
    // begin 1 ns after rst_n falls, which leaves the asynchronous reset time
    // to reach every flop of a netlist.

    initial begin
        #(3 * IO_PERIOD + 1.3);
        rst_n = 1'b0;
        $display("RESET_SIM rst_n asserted at %0.3f ns", $realtime);
        #1.0;
        checking = 1'b1;
        check_start = $realtime;
        check_control();

        #(4 * IO_PERIOD + 2.1);
        rst_n = 1'b1;
        core_cycles = 0;
        $display("RESET_SIM rst_n released at %0.3f ns", $realtime);

        wait (ready_seen || core_cycles >= TIMEOUT_CYCLES);
        if (!ready_seen) begin
            report($sformatf("hit_ready still low %0d core_clk cycles after release", TIMEOUT_CYCLES));
        end

        #(10 * IO_PERIOD);
        check_control();
        $display("RESET_SIM checked from %0.3f ns to %0.3f ns, %0d errors", check_start, $realtime, errors);
        if (errors == 0) begin
            $display("RESET_SIM PASS");
        end else begin
            $display("RESET_SIM FAIL");
        end
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// Bond pad
// ----------------------------------------------------------------------------
// Placed netlists hold the platform's bond pads, for which the kit has no model
module bondpad_70x70 (pad);
    input pad;
endmodule
