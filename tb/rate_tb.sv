// ============================================================================
// rate_tb.sv    Drain and workload rate of the peak path
// ============================================================================

`timescale 1ns/1ps

// CORE_LEVEL builds the bench around plywood_core at its default width of 16
`ifdef CORE_LEVEL
`define CORE u_dut
`else
`define CORE u_dut.u_core
`endif

module rate_tb;

    localparam int ENTRIES     = 1 << 16;
    localparam int STALL_LIMIT = 20000;

    localparam logic [3:0] OP_WORD = 4'd0;
    localparam logic [3:0] OP_SYNC = 4'd1;

    localparam logic [1:0] WORD_HIT          = 2'd0;
    localparam logic [1:0] WORD_END_OF_FRAME = 2'd1;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real core_period_ns = 7.299;
    real io_period_ns   = 20.0;
    real io_phase_ns    = 3.141;

    logic core_clk = 1'b0;
    logic io_clk   = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #(io_phase_ns);
        forever begin
            #(io_period_ns / 2.0);
            io_clk = ~io_clk;
        end
    end

    longint core_cycles = 0;
    longint io_cycles   = 0;

    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    always @(posedge io_clk)
        io_cycles <= io_cycles + 1;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        rst_n      = 1'b1;
    logic [15:0] hit_data   = 16'h0000;
    logic [1:0]  hit_type   = 2'd0;
    logic        hit_valid  = 1'b0;
    logic        peak_ready = 1'b1;
    logic        test_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic [3:0]  scan_in    = 4'h0;
    wire         hit_ready;
    wire  [15:0] peak_data;
    wire         peak_valid;
    wire         status;
    wire  [3:0]  scan_out;

`ifdef CORE_LEVEL
    localparam string TOP = "plywood_core";

    plywood_core u_dut (
`else
    localparam string TOP = "plywood";

    plywood u_dut (
`endif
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

    // ------------------------------------------------------------------------
    // Vectors and run state
    // ------------------------------------------------------------------------

    logic [31:0] stimulus [ENTRIES];
    logic [31:0] expected [ENTRIES];
    string       stimulus_file;
    string       expected_file;
    int unsigned entry_count;
    int unsigned expected_count;
    longint      timeout_ns = 20_000_000;

    int unsigned words_sent    = 0;
    int unsigned received      = 0;
    longint      last_progress = 0;
    bit          have_high_half = 1'b0;
    logic [15:0] high_half;

    // Frames are measured one at a time, because the stimulus waits for each
    // frame end record
    int unsigned frame_number   = 0;
    bit          frame_sending  = 1'b0;
    bit          measuring      = 1'b0;
    longint      measure_start;
    longint      first_word_cycles;
    int unsigned frame_hits     = 0;
    int unsigned frame_peaks    = 0;

    task automatic fail(input string message);
        $display("ERROR [%0t] %s", $time, message);
        $display("BENCH FAIL");
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Stall counters of one frame, in core cycles
    // ------------------------------------------------------------------------

    longint count_cycles;
    longint count_scatter;
    longint count_drain;
    longint count_drain_wait;
    longint count_word_wait;
    longint count_filter_blocked;
    longint count_judge_blocked;
    longint count_centroid_blocked;
    longint count_fifo_blocked;
    longint end_taken;
    int unsigned peaks_sent;

    task automatic clear_counters();
        count_cycles           = 0;
        count_scatter          = 0;
        count_drain            = 0;
        count_drain_wait       = 0;
        count_word_wait        = 0;
        count_filter_blocked   = 0;
        count_judge_blocked    = 0;
        count_centroid_blocked = 0;
        count_fifo_blocked     = 0;
        end_taken              = 0;
        peaks_sent             = 0;
    endtask

    // A drain is due at the sequencer
    wire drain_due = `CORE.u_accumulator.u_sequencer.frame_open_q
                     && ((`CORE.u_accumulator.u_sequencer.is_hit
                          && !`CORE.u_accumulator.u_sequencer.row_behind
                          && `CORE.u_accumulator.u_sequencer.row_due)
                         || (`CORE.u_accumulator.u_sequencer.is_end_of_frame
                             && `CORE.u_accumulator.u_sequencer.rows_left));

    // A held slot is ready for its verdict
    wire judge_wanted = `CORE.u_peak_path.u_filter.held_valid
                        && (`CORE.u_peak_path.u_filter.held_last || `CORE.u_peak_path.u_filter.assembly_full);

    always @(posedge core_clk) begin
        if (measuring) begin
            count_cycles++;
            if (`CORE.u_accumulator.u_sequencer.do_scatter)
                count_scatter++;
            if (`CORE.u_accumulator.u_sequencer.do_drain)
                count_drain++;
            if (drain_due && !`CORE.u_accumulator.u_sequencer.credit_free)
                count_drain_wait++;
            if (!`CORE.u_accumulator.u_sequencer.word_valid)
                count_word_wait++;
            if (`CORE.u_peak_path.head_valid && !`CORE.u_peak_path.head_pop)
                count_filter_blocked++;
            if (judge_wanted && !`CORE.u_peak_path.u_filter.judged_free)
                count_judge_blocked++;
            if (`CORE.u_peak_path.peak_valid && !`CORE.u_peak_path.peak_ready)
                count_centroid_blocked++;
            if (`CORE.u_peak_path.record_valid && !`CORE.u_peak_path.record_ready)
                count_fifo_blocked++;

            // Every row is drained once the sequencer takes the end-of-frame word
            if (`CORE.u_accumulator.u_sequencer.do_frame_end) begin
                end_taken = count_cycles;
                peaks_sent = frame_peaks;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output collector, on the falling io_clk edge
    // ------------------------------------------------------------------------

    // The figures use the cycle at which a transfer is decided, half an io_clk
    // cycle before its edge, as plywood_tb does
    task automatic finish_frame(input logic [31:0] record);
        string counts;
        if (!measuring)
            fail($sformatf("frame end record %08h without a measured frame", record));
        measuring = 1'b0;
        $display("MEASURE frame=%0d hits=%0d peaks=%0d count=%0d first_word=%0d last_word=%0d", frame_number,
                 frame_hits, frame_peaks, record[15:0], first_word_cycles, core_cycles - measure_start);
        counts = $sformatf("STALLS frame=%0d cycles=%0d scatter=%0d drain=%0d drain_wait=%0d word_wait=%0d",
                           frame_number, count_cycles, count_scatter, count_drain, count_drain_wait,
                           count_word_wait);
        counts = {counts, $sformatf(" filter_blocked=%0d judge_blocked=%0d centroid_blocked=%0d fifo_blocked=%0d",
                                    count_filter_blocked, count_judge_blocked, count_centroid_blocked,
                                    count_fifo_blocked)};
        $display("%s", counts);
        $display("TAIL frame=%0d end_taken=%0d peaks_sent=%0d", frame_number, end_taken, peaks_sent);
        $fflush();
        frame_number++;
    endtask

    task automatic check_record(input logic [31:0] record);
        if (received >= expected_count)
            fail($sformatf("record %08h after the %0d expected records", record, expected_count));
        if (record !== expected[received])
            fail($sformatf("record %0d is %08h, expected %08h", received, record, expected[received]));
        received++;
        if (record[31:30] == 2'b00 && measuring)
            frame_peaks++;
        if (record[31:30] == 2'b10)
            finish_frame(record);
    endtask

    always @(negedge io_clk) begin
        if (rst_n === 1'b1 && peak_valid === 1'b1) begin
            if ($isunknown(peak_data))
                fail("unknown value on peak_data while peak_valid is high");
            last_progress = io_cycles;
            if (!have_high_half) begin
                high_half = peak_data;
                have_high_half = 1'b1;
                if (peak_data[15:14] == 2'b10 && measuring)
                    first_word_cycles = core_cycles - measure_start;
            end else begin
                have_high_half = 1'b0;
                check_record({high_half, peak_data});
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input driver
    // ------------------------------------------------------------------------

    task automatic check_stall(input string what);
        if (io_cycles - last_progress > longint'(STALL_LIMIT))
            fail($sformatf("no transfer for %0d io_clk cycles while %s (%0d words sent, %0d records received)",
                           STALL_LIMIT, what, words_sent, received));
    endtask

    // Each word is offered in the cycle after the one before it is taken
    task automatic send_word(input logic [17:0] value);
        hit_type = value[17:16];
        hit_data = value[15:0];
        hit_valid = 1'b1;
        while (hit_ready !== 1'b1) begin
            @(negedge io_clk);
            check_stall("a word waits for hit_ready");
        end

        last_progress = io_cycles;
        words_sent++;
        if (value[17:16] == WORD_HIT) begin
            if (!frame_sending) begin
                if (measuring)
                    fail("a frame starts before the frame end record of the one before it");
                frame_sending = 1'b1;
                measuring = 1'b1;
                measure_start = core_cycles;
                frame_hits = 0;
                frame_peaks = 0;
                clear_counters();
            end
            frame_hits++;
        end
        if (value[17:16] == WORD_END_OF_FRAME)
            frame_sending = 1'b0;

        @(negedge io_clk);
        hit_valid = 1'b0;
    endtask

    task automatic wait_for_records(input int unsigned count);
        while (received < count) begin
            @(negedge io_clk);
            check_stall("records are awaited");
        end
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("timeout_ns=%d", timeout_ns));
        #(real'(timeout_ns));
        fail($sformatf("watchdog: %0d ns passed with %0d of %0d records received", timeout_ns, received,
                       expected_count));
    end

    // ------------------------------------------------------------------------
    // Stimulus sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] entry;

        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file))
            fail("+stimulus= and +expected= are required");
        foreach (stimulus[i]) stimulus[i] = 32'h0;
        foreach (expected[i]) expected[i] = 32'h0;
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        entry_count = stimulus[0];
        expected_count = expected[0];
        if (entry_count == 0 || entry_count > ENTRIES - 1 || expected_count > ENTRIES - 1)
            fail($sformatf("no usable vectors in %s and %s", stimulus_file, expected_file));
        for (int i = 0; i < int'(expected_count); i++)
            expected[i] = expected[i + 1];
        $display("TEST top=%s entries=%0d records=%0d period_ns=%0.3f", TOP, entry_count, expected_count,
                 core_period_ns);
        $fflush();

        // Reset with both clocks running
        #0.2;
        rst_n = 1'b0;
        repeat (4) @(negedge io_clk);
        #5.3;
        rst_n = 1'b1;
        last_progress = io_cycles;
        @(negedge io_clk);

        for (int unsigned position = 1; position <= entry_count; position++) begin
            entry = stimulus[position];
            case (entry[31:28])
                OP_WORD: send_word(entry[17:0]);
                OP_SYNC: begin
                    wait_for_records(32'(entry[23:0]));
                    repeat (10) @(negedge io_clk);
                end
                default: fail($sformatf("unknown stimulus entry %08h", entry));
            endcase
        end

        wait_for_records(expected_count);
        repeat (200) @(negedge io_clk);
        if (received != expected_count || have_high_half)
            fail($sformatf("%0d records received, %0d expected", received, expected_count));
        if (measuring)
            fail("no frame end record ended the last frame");
        $display("DONE words=%0d records=%0d core_cycles=%0d", words_sent, received, core_cycles);
        $display("BENCH PASS");
        $finish;
    end

endmodule
