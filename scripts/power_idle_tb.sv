// ============================================================================
// power_idle_tb.sv    Idle activity of the gate netlist after reset
// ============================================================================

`timescale 1ns/100fs

module power_idle_tb;

    localparam real CORE_PERIOD  = 7.299;
    localparam real IO_PERIOD    = 20.0;
    localparam real RESET_NS     = 100.0;
    localparam int  READY_CYCLES = 2000;

    logic       core_clk = 1'b0;
    logic       io_clk   = 1'b0;
    logic       rst_n    = 1'b0;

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
        .peak_ready (1'b1),
        .status     (status),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Both run from time zero, so the flops see their reset with a clock

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(IO_PERIOD / 2.0) io_clk = ~io_clk;

    // ------------------------------------------------------------------------
    // Outputs while idle
    // ------------------------------------------------------------------------

    logic measuring = 1'b0;
    int   records   = 0;
    int   drops     = 0;

    always @(posedge io_clk) begin
        if (measuring && peak_valid) begin
            records++;
        end
        if (measuring && !hit_ready) begin
            drops++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // The window opens a microsecond after hit_ready rises, so that the bank
    // clear and the ready synchronizers are over.

    real   window_ns;
    real   start_ns;
    int    waited;
    string dump;

    initial begin
        if (!$value$plusargs("window_ns=%f", window_ns) || window_ns <= 0.0) begin
            window_ns = 10000.0;
        end
        if (!$value$plusargs("vcd=%s", dump)) begin
            dump = "idle.vcd";
        end
        $dumpfile(dump);
        $dumpvars;

        #(RESET_NS);
        rst_n = 1'b1;

        waited = 0;
        while (!hit_ready && waited < READY_CYCLES) begin
            @(posedge core_clk);
            waited++;
        end
        if (!hit_ready) begin
            $display("POWER_IDLE ERROR hit_ready still low %0d core_clk cycles after reset", READY_CYCLES);
            $display("POWER_IDLE FAIL");
            $finish;
        end
        $display("POWER_IDLE hit_ready rose %0d core_clk cycles after reset at %0.3f ns", waited, $realtime);

        #1000.0;
        start_ns = $realtime;
        measuring = 1'b1;
        #(window_ns);
        measuring = 1'b0;
        $display("POWER_IDLE window %0.4f %0.4f", start_ns, $realtime);
        $display("POWER_IDLE %0d records and %0d io_clk cycles without hit_ready in the window",
                 records, drops);
        $display("POWER_IDLE %s", records == 0 && drops == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
