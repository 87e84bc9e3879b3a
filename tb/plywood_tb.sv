// ============================================================================
// plywood_tb.sv    Self-checking top-level testbench of plywood
// ============================================================================

`timescale 1ns/1ps

module plywood_tb;

    // ------------------------------------------------------------------------
    // Stimulus operations, as written by model/make_vectors.py
    // ------------------------------------------------------------------------

    localparam int ENTRIES            = 1 << 17;
    localparam int STALL_LIMIT        = 20000;
    localparam int CLEAR_CYCLES       = 256;
    localparam int SYNC_STAGES        = 2;
    // Drain cost is 768 / FILTER_WIDTH, with the chosen FILTER_WIDTH of 8
    localparam int DRAIN_CYCLES       = 96;
    localparam int FRAME_ROWS         = 256;
    localparam int HIT_FIFO_WORDS     = 256;

    localparam logic [3:0] OP_WORD    = 4'd0;
    localparam logic [3:0] OP_SYNC    = 4'd1;
    localparam logic [3:0] OP_RESET   = 4'd2;
    localparam logic [3:0] OP_READY   = 4'd3;
    localparam logic [3:0] OP_GAPS    = 4'd4;
    localparam logic [3:0] OP_WAIT    = 4'd5;
    localparam logic [3:0] OP_MEASURE = 4'd6;
    localparam logic [3:0] OP_CASE    = 4'd7;

    localparam int READY_HIGH         = 0;
    localparam int READY_RANDOM       = 1;
    localparam int READY_LOW          = 2;
    localparam int READY_TOGGLE       = 3;
    localparam int READY_AFTER_VALID  = 4;

    localparam int RESET_BOTH         = 0;
    localparam int RESET_IO_STOPPED   = 1;
    localparam int RESET_CORE_STOPPED = 2;
    localparam int RESET_TEST_MODE    = 3;
    localparam int RESET_TEST_STOPPED = 4;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real core_period_ns = 7.299;
    real io_period_ns   = 20.0;
    real io_phase_ns    = 3.141;
    bit  core_running   = 1'b1;
    bit  io_running     = 1'b1;

    logic core_clk = 1'b0;
    logic io_clk   = 1'b0;

    // A stopped clock finishes its high phase and then stays low
    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            if (core_running || core_clk)
                core_clk = ~core_clk;
        end
    end

    initial begin
        #(io_phase_ns);
        forever begin
            #(io_period_ns / 2.0);
            if (io_running || io_clk)
                io_clk = ~io_clk;
        end
    end

    longint core_cycles = 0;
    longint io_cycles   = 0;

    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    always @(posedge io_clk)
        io_cycles <= io_cycles + 1;

    // Rising edges since rst_n last rose; a domain leaves reset on the second
    int core_release_edges = 0;
    int io_release_edges   = 0;

    always @(posedge core_clk or negedge rst_n)
        if (!rst_n)
            core_release_edges <= 0;
        else if (core_release_edges < SYNC_STAGES)
            core_release_edges <= core_release_edges + 1;

    always @(posedge io_clk or negedge rst_n)
        if (!rst_n)
            io_release_edges <= 0;
        else if (io_release_edges < SYNC_STAGES)
            io_release_edges <= io_release_edges + 1;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        rst_n      = 1'b1;
    logic [15:0] hit_data   = 16'h0000;
    logic [1:0]  hit_type   = 2'd0;
    logic        hit_valid  = 1'b0;
    logic        peak_ready = 1'b0;
    logic        test_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic [3:0]  scan_in    = 4'h0;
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

    // ------------------------------------------------------------------------
    // Vectors and run state
    // ------------------------------------------------------------------------

    logic [31:0] stimulus [ENTRIES];
    logic [31:0] expected [ENTRIES];
    string       test_name;
    string       cases_folder = "tests/cases/";
    int unsigned seed = 1;
    int unsigned entry_count;
    int unsigned expected_count;
    longint      watchdog_ns = 0;
    int          case_number = 0;
    int unsigned case_position = 0;

    int unsigned received      = 0;
    int unsigned checked       = 0;
    int unsigned segment_end   = 0;
    int unsigned segment_start = 0;
    longint      last_progress = 0;
    bit          checking      = 1'b0;

    int unsigned input_random  = 32'h1234_5678;
    int unsigned output_random = 32'h8765_4321;
    int          gap_chance    = 0;
    bit          no_gap_next   = 1'b0;
    int unsigned words_sent    = 0;

    int          ready_mode    = READY_HIGH;
    int          ready_first   = 0;
    int          ready_second  = 0;
    int          ready_count   = 0;

    bit          have_high_half = 1'b0;
    logic [15:0] high_half;
    bit          hold_pending   = 1'b0;
    logic [15:0] hold_data;

    int          measure_figure  = 0;
    bit          measure_started = 1'b0;
    longint      measure_start;
    int unsigned measure_hits    = 0;
    bit          measure_counting = 1'b0;
    int unsigned measure_peaks   = 0;
    bit          fifo_counting   = 1'b0;
    int unsigned fifo_words      = 0;

    bit          watch_ready_rise = 1'b0;
    longint      ready_reference;
    longint      ready_rise_cycles;
    int          ready_minimum    = SYNC_STAGES + CLEAR_CYCLES;

    function automatic int unsigned step_random(input int unsigned state);
        int unsigned value;
        value = state;
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    function automatic string describe(input logic [31:0] record);
        case (record[31:30])
            2'b00:   return $sformatf("peak row %0d+%0d/16 column %0d+%0d/16 intensity %0d",
                                      record[29:22], record[21:18], record[17:10], record[9:6], record[5:0]);
            2'b01:   return $sformatf("read-back address 0x%02h value 0x%02h", record[15:8], record[7:0]);
            2'b10:   return $sformatf("frame end frame %0d peaks %0d", record[29:16], record[15:0]);
            default: return "record type 3";
        endcase
    endfunction

    task automatic fail(input string message);
        $display("[%0t] case %0d: %s", $time, case_number, message);
        $display("BENCH FAIL");
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Output collector and port rules, on the falling io_clk edge
    // ------------------------------------------------------------------------

    task automatic check_record(input logic [31:0] record);
        if (received >= segment_end)
            fail($sformatf("unexpected record %08h (%s) after %0d expected records", record, describe(record),
                           received));
        if (record !== expected[received])
            fail($sformatf("record %0d is %08h (%s), expected %08h (%s)", received, record, describe(record),
                           expected[received], describe(expected[received])));
        if (measure_started) begin
            if (record[31:30] == 2'b00)
                measure_peaks++;
            if (record[31:30] == 2'b10)
                report_figure();
        end
        received++;
        checked++;
    endtask

    task automatic report_figure();
        longint cycles;
        cycles = core_cycles - measure_start;
        measure_started = 1'b0;
        if (measure_figure == 1) begin
            $display("FIGURE cycles_per_hit %0.3f", real'(cycles - DRAIN_CYCLES * FRAME_ROWS) / real'(measure_hits));
            $display("FIGURE peaks_per_hit %0.3f", real'(measure_peaks) / real'(measure_hits));
            $display("workload: %0d hits, %0d peaks, %0d core cycles", measure_hits, measure_peaks, cycles);
        end else begin
            $display("FIGURE drain_cycles %0.2f", real'(cycles) / real'(FRAME_ROWS));
            $display("sparse frame: %0d hits, %0d core cycles for %0d rows", measure_hits, cycles, FRAME_ROWS);
        end
    endtask

    function automatic bit choose_ready();
        case (ready_mode)
            READY_HIGH: return 1'b1;
            READY_RANDOM: begin
                output_random = step_random(output_random);
                return (output_random[15:8] >= ready_first[7:0]);
            end
            // A sink that raises peak_ready only once it sees peak_valid
            READY_AFTER_VALID: begin
                output_random = step_random(output_random);
                return peak_valid === 1'b1 && (output_random[15:8] >= ready_first[7:0]);
            end
            READY_LOW: begin
                if (ready_count >= ready_first) begin
                    ready_mode = READY_HIGH;
                    return 1'b1;
                end
                ready_count++;
                return 1'b0;
            end
            default: begin
                ready_count = (ready_count + 1) % (ready_first + ready_second);
                return (ready_count < ready_first);
            end
        endcase
    endfunction

    // Ports are sampled and driven half a cycle from the rising edge, so a transfer at
    // the next rising edge is decided by what is seen here
    always @(negedge io_clk) begin
        if ((core_release_edges < SYNC_STAGES || io_release_edges < SYNC_STAGES)
            && (hit_ready !== 1'b0 || peak_valid !== 1'b0 || status !== 1'b0))
            fail($sformatf("hit_ready %b, peak_valid %b, status %b while the %s domain is in reset", hit_ready,
                           peak_valid, status, core_release_edges < SYNC_STAGES ? "core" : "I/O"));

        if (checking) begin
            if ($isunknown({hit_ready, peak_valid, status}) || (test_mode === 1'b0 && $isunknown(scan_out)))
                fail("unknown value on hit_ready, peak_valid, status or scan_out");
            if (peak_valid === 1'b1 && $isunknown(peak_data))
                fail("unknown value on peak_data while peak_valid is high");
            if (test_mode === 1'b0 && scan_out !== 4'h0)
                fail("scan_out is not low with test_mode low");
            if (hold_pending && (peak_valid !== 1'b1 || peak_data !== hold_data))
                fail($sformatf("word %04h withdrawn before it was taken (peak_valid %b, peak_data %04h)", hold_data,
                               peak_valid, peak_data));
        end

        peak_ready = choose_ready();
        hold_pending = 1'b0;
        if (checking && peak_valid === 1'b1) begin
            if (peak_ready) begin
                last_progress = io_cycles;
                if (!have_high_half) begin
                    if (peak_data[15:14] == 2'b11)
                        fail($sformatf("record type 3 in high half %04h", peak_data));
                    high_half = peak_data;
                    have_high_half = 1'b1;
                end else begin
                    have_high_half = 1'b0;
                    check_record({high_half, peak_data});
                end
            end else begin
                hold_pending = 1'b1;
                hold_data = peak_data;
            end
        end

        if (watch_ready_rise && hit_ready === 1'b1) begin
            watch_ready_rise = 1'b0;
            if (hit_valid !== 1'b1)
                fail("no word was waiting on the input bus when hit_ready first rose");
            if (ready_rise_cycles - ready_reference < longint'(ready_minimum))
                fail($sformatf("hit_ready rose %0d core_clk edges after the reset release, before the clear",
                               ready_rise_cycles - ready_reference));
            $display("[%0t] hit_ready rose %0d core_clk edges after the reset release", $time,
                     ready_rise_cycles - ready_reference);
        end
    end

    // Core edges counted at the rise itself, not at the next falling io_clk edge
    always @(posedge hit_ready)
        ready_rise_cycles = core_cycles;

    // ------------------------------------------------------------------------
    // Watchdogs
    // ------------------------------------------------------------------------

    initial begin
        #1;
        wait (watchdog_ns > 0);
        #(real'(watchdog_ns));
        fail($sformatf("watchdog: %0d us passed with %0d of %0d records received", watchdog_ns / 1000, received,
                       expected_count));
    end

    task automatic check_stall(input string what);
        if (ready_mode != READY_LOW && io_cycles - last_progress > longint'(STALL_LIMIT))
            fail($sformatf("no transfer for %0d io_clk cycles while %s (%0d words sent, %0d records received)",
                           STALL_LIMIT, what, words_sent, received));
    endtask

    // ------------------------------------------------------------------------
    // Input driver
    // ------------------------------------------------------------------------

    task automatic send_word(input logic [17:0] value);
        if (!no_gap_next && gap_chance != 0) begin
            input_random = step_random(input_random);
            while (input_random[15:8] < gap_chance[7:0]) begin
                hit_valid = 1'b0;
                @(negedge io_clk);
                input_random = step_random(input_random);
            end
        end
        no_gap_next = 1'b0;

        hit_type = value[17:16];
        hit_data = value[15:0];
        hit_valid = 1'b1;

        // The core is held by a long drain, so the words taken until hit_ready falls fill the hit FIFO
        if (fifo_counting && hit_ready !== 1'b1) begin
            fifo_counting = 1'b0;
            $display("FIGURE hit_fifo_words %0d", fifo_words);
            if (fifo_words < HIT_FIFO_WORDS)
                fail($sformatf("hit_ready fell after %0d words with the core held, hit FIFO holds %0d", fifo_words,
                               HIT_FIFO_WORDS));
        end

        while (hit_ready !== 1'b1) begin
            @(negedge io_clk);
            check_stall("a word waits for hit_ready");
        end

        // Taken at the next rising edge
        last_progress = io_cycles;
        words_sent++;
        if (fifo_counting)
            fifo_words++;
        if (measure_counting && value[17:16] == 2'd0) begin
            if (!measure_started && measure_hits == 0) begin
                measure_started = 1'b1;
                measure_start = core_cycles;
            end
            measure_hits++;
        end
        if (measure_counting && value[17:16] == 2'd1)
            measure_counting = 1'b0;
        @(negedge io_clk);
        hit_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Reset sequences
    // ------------------------------------------------------------------------

    task automatic check_outputs_low(input string state);
        if (hit_ready !== 1'b0 || peak_valid !== 1'b0 || status !== 1'b0)
            fail($sformatf("hit_ready %b, peak_valid %b, status %b with %s", hit_ready, peak_valid, status, state));
    endtask

    task automatic enter_reset();
        checking = 1'b0;
        rst_n = 1'b0;
        #0.5;
        check_outputs_low("rst_n low");
        have_high_half = 1'b0;
        hold_pending = 1'b0;
    endtask

    task automatic leave_reset();
        checking = 1'b1;
        no_gap_next = 1'b1;
        last_progress = io_cycles;
    endtask

    // The next word waits on the bus through a reset, to be taken in the first cycle of hit_ready
    task automatic present_next_word(input int unsigned from);
        for (int unsigned position = from; position < entry_count; position++)
            if (stimulus[position + 2][31:28] == OP_WORD) begin
                hit_type = stimulus[position + 2][17:16];
                hit_data = stimulus[position + 2][15:0];
                hit_valid = 1'b1;
                break;
            end
    endtask

    task automatic apply_reset(input int kind, input int unsigned next_segment);
        int unsigned position;

        // Asserted just after a rising io_clk edge, so every transfer decided before it has happened
        @(posedge io_clk);
        #3.3;

        present_next_word(case_position + 1);
        ready_minimum = SYNC_STAGES + CLEAR_CYCLES;

        case (kind)
            RESET_BOTH: begin
                enter_reset();
                repeat (5) begin
                    @(negedge io_clk);
                    check_outputs_low("rst_n low");
                end
                #7.7;
                rst_n = 1'b1;
                ready_reference = core_cycles;
                watch_ready_rise = 1'b1;
                leave_reset();
                @(negedge io_clk);
            end
            RESET_IO_STOPPED: begin
                io_running = 1'b0;
                @(negedge io_clk);
                #2.9;
                enter_reset();
                #31.3;
                rst_n = 1'b1;
                ready_reference = core_cycles;
                watch_ready_rise = 1'b1;
                repeat (300) begin
                    #(core_period_ns * 1.37);
                    check_outputs_low("io_clk stopped through the release of rst_n");
                end
                leave_reset();
                io_running = 1'b1;
                @(negedge io_clk);
            end
            RESET_CORE_STOPPED: begin
                core_running = 1'b0;
                #4.1;
                enter_reset();
                #23.9;
                rst_n = 1'b1;
                repeat (60) begin
                    @(negedge io_clk);
                    check_outputs_low("core_clk stopped through the release of rst_n");
                end
                #1.1;
                core_running = 1'b1;
                ready_reference = core_cycles;
                watch_ready_rise = 1'b1;
                leave_reset();
                @(negedge io_clk);
            end
            default: begin
                // With test_mode high every flop sees rst_n itself, so both domains leave reset
                // as it rises and the bank clear starts at once. test_mode falls long before
                // the clear ends, so that no word is taken in test mode. With core_clk stopped
                // as well, no edge flushes a core flop that the reset missed.
                if (kind == RESET_TEST_STOPPED) begin
                    core_running = 1'b0;
                    #4.1;
                end
                test_mode = 1'b1;
                #1.9;
                enter_reset();
                repeat (3) begin
                    @(negedge io_clk);
                    check_outputs_low("rst_n low in test mode");
                end
                #6.1;
                rst_n = 1'b1;
                if (kind == RESET_TEST_STOPPED) begin
                    repeat (10) begin
                        @(negedge io_clk);
                        check_outputs_low("core_clk stopped through the release of rst_n in test mode");
                    end
                    #1.1;
                    core_running = 1'b1;
                end
                ready_reference = core_cycles;
                ready_minimum = CLEAR_CYCLES;
                watch_ready_rise = 1'b1;
                repeat (20) begin
                    @(negedge io_clk);
                    check_outputs_low("test_mode high after the release of rst_n");
                end
                #2.3;
                test_mode = 1'b0;
                leave_reset();
                @(negedge io_clk);
            end
        endcase

        // Records in flight are lost, so the received ones must be a prefix of the old segment
        $display("[%0t] reset %0d in case %0d: %0d of %0d records of the segment arrived", $time, kind, case_number,
                 received - segment_start, next_segment - segment_start);
        received = next_segment;
        segment_start = next_segment;
        segment_end = expected_count;
        for (position = case_position + 1; position < entry_count; position++)
            if (stimulus[position + 2][31:28] == OP_RESET) begin
                segment_end = 32'(stimulus[position + 2][23:0]);
                break;
            end
        measure_started = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Stimulus sequence
    // ------------------------------------------------------------------------

    task automatic wait_for_records(input int unsigned count, input string what);
        while (received < count) begin
            @(negedge io_clk);
            check_stall(what);
        end
    endtask

    initial begin
        logic [31:0] entry;
        int unsigned position;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", cases_folder));
        if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/")
            cases_folder = {cases_folder, "/"};
        input_random = step_random(32'h1234_5678 ^ seed);
        output_random = step_random(32'h8765_4321 + seed * 32'h9E37_79B9);

        foreach (stimulus[i]) stimulus[i] = 32'h0;
        foreach (expected[i]) expected[i] = 32'h0;
        $readmemh({cases_folder, test_name, ".in.hex"}, stimulus);
        $readmemh({cases_folder, test_name, ".out.hex"}, expected, 0);
        entry_count = stimulus[0];
        expected_count = expected[0];
        if (entry_count == 0 || entry_count > ENTRIES - 2 || expected_count > ENTRIES - 1)
            fail($sformatf("no usable vectors for test %s in %s", test_name, cases_folder));
        for (int i = 0; i < int'(expected_count); i++)
            expected[i] = expected[i + 1];
        watchdog_ns = longint'(stimulus[1]) * 1000;
        $timeformat(-9, 1, " ns", 0);
        $display("test %s, seed %0d: %0d entries, %0d records expected, core_clk %0.3f ns", test_name, seed,
                 entry_count, expected_count, core_period_ns);

        segment_end = expected_count;
        for (position = 0; position < entry_count; position++)
            if (stimulus[position + 2][31:28] == OP_RESET) begin
                segment_end = 32'(stimulus[position + 2][23:0]);
                break;
            end

        // Power-on reset with both clocks running
        #0.2;
        enter_reset();
        present_next_word(0);
        repeat (4) begin
            @(negedge io_clk);
            check_outputs_low("rst_n low");
        end
        #5.3;
        rst_n = 1'b1;
        ready_reference = core_cycles;
        watch_ready_rise = 1'b1;
        leave_reset();
        @(negedge io_clk);

        for (position = 0; position < entry_count; position++) begin
            entry = stimulus[position + 2];
            case_position = position;
            case (entry[31:28])
                OP_WORD:
                    send_word(entry[17:0]);
                OP_SYNC: begin
                    wait_for_records(32'(entry[23:0]), "records are awaited");
                    repeat (4) @(negedge io_clk);
                    if (status !== entry[24])
                        fail($sformatf("status is %b, expected %b", status, entry[24]));
                end
                OP_RESET:
                    apply_reset(int'(entry[27:24]), 32'(entry[23:0]));
                OP_READY: begin
                    ready_mode = int'(entry[27:24]);
                    ready_first = int'(entry[15:0]);
                    ready_second = int'(entry[23:16]);
                    ready_count = 0;
                end
                OP_GAPS:
                    gap_chance = int'(entry[7:0]);
                OP_WAIT:
                    repeat (32'(entry[23:0])) @(negedge io_clk);
                OP_MEASURE: begin
                    if (entry[1:0] == 2'd3) begin
                        fifo_counting = 1'b1;
                        fifo_words = 0;
                    end else begin
                        measure_figure = int'(entry[1:0]);
                        measure_counting = 1'b1;
                        measure_hits = 0;
                        measure_peaks = 0;
                    end
                end
                OP_CASE:
                    case_number = int'(entry[15:0]);
                default:
                    fail($sformatf("unknown stimulus entry %08h", entry));
            endcase
        end

        // Every record arrived and nothing follows
        ready_mode = READY_HIGH;
        wait_for_records(expected_count, "the last records are awaited");
        repeat (200) @(negedge io_clk);
        if (received != expected_count || have_high_half)
            fail($sformatf("%0d records received, %0d expected", received, expected_count));
        if (measure_started)
            fail("no frame-end record ended the measurement");
        $display("test %s: %0d words sent, %0d records checked, %0d core cycles", test_name, words_sent, checked,
                 core_cycles);
        $display("BENCH PASS");
        $finish;
    end

endmodule
