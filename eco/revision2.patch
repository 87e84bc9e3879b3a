diff --git a/design.json b/design.json
index 5fc034c..b2e3c10 100644
--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
       "+test=drain_stall +seed=8",
       "+test=random_a +seed=6",
       "+test=random_b +seed=7",
-      "+test=model_cases"
+      "+test=model_cases",
+      "+test=late"
     ],
     "defines": ["FUNCTIONAL"],
     "timescale": "1ns/1ps"
diff --git a/model/make_vectors.py b/model/make_vectors.py
index d2281b3..22c754e 100644
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -11,8 +11,8 @@ import sys
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from reference import (ADDRESS_CONTROL, ADDRESS_IDENTIFICATION, ADDRESS_REVISION, ADDRESS_ROWS,
-                       ADDRESS_STATUS, ADDRESS_THRESHOLD_HIGH, ADDRESS_THRESHOLD_LOW, HIT, Plywood,
-                       config_read, config_write, describe, end_of_frame, hit)
+                       ADDRESS_STATUS, ADDRESS_THRESHOLD_HIGH, ADDRESS_THRESHOLD_LOW, HIT, STATUS_LATE,
+                       Plywood, config_read, config_write, describe, end_of_frame, hit)
 
 # ----------------------------------------------------------------------------
 # Stimulus entries: bits 31:28 select the operation
@@ -92,7 +92,7 @@ class Vectors:
 
     def sync(self):
         self.send([config_read(ADDRESS_STATUS)])
-        status = self.chip.status
+        status = self.chip.status_output
         self.entries.append((OP_SYNC << 28) | ((1 if status else 0) << 24) | self.records_so_far())
         self.budget_ns += 10 * IO_PERIOD_NS
 
@@ -822,6 +822,213 @@ def make_model_cases(name="model_cases", cases=MODEL_CASES):
     vectors.write()
 
 
+# ----------------------------------------------------------------------------
+# Late configuration flag
+# ----------------------------------------------------------------------------
+
+def marker_template(row_offset, column_offset):
+    # The second coefficient pulls the centroid, so the records show which template was used
+    template = centre_template(60)
+    template[3 + row_offset][3 + column_offset] = 20
+    return template
+
+
+def status_reads(vectors, *values):
+    words = []
+    for value in values:
+        words += [config_write(ADDRESS_STATUS, value), config_read(ADDRESS_STATUS)]
+    vectors.send(words)
+
+
+def clear_late(vectors):
+    vectors.send([config_write(ADDRESS_STATUS, STATUS_LATE)])
+    vectors.sync()
+
+
+# The frame before ends in a drain of every row, so the words that follow wait in
+# the hit FIFO and the core processes them back to back
+def hold_core(vectors):
+    vectors.send([hit(128, 128), end_of_frame()])
+
+
+def make_late():
+    vectors = Vectors("late", "late configuration flag in STATUS bit 2")
+    vectors.ready(READY_HIGH)
+
+    vectors.case("REVISION reads 0x02, STATUS reads zero after reset")
+    vectors.send([config_read(ADDRESS_REVISION), config_read(ADDRESS_IDENTIFICATION), config_read(ADDRESS_STATUS)])
+    vectors.sync()
+
+    vectors.case("writes between the end-of-frame words of empty frames leave LATE clear")
+    configure(vectors, marker_template(-1, 0), 30, 7)
+    vectors.send([end_of_frame(), config_write(ADDRESS_ROWS, 2), end_of_frame(), end_of_frame(),
+                  config_write(ADDRESS_THRESHOLD_LOW, 31), config_write(ADDRESS_THRESHOLD_HIGH, 0),
+                  config_write(7 * 3 + 3, 61), end_of_frame(), config_read(ADDRESS_STATUS)])
+    vectors.sync()
+
+    vectors.case("writes right before the first hit and right after the end-of-frame word leave LATE clear")
+    hold_core(vectors)
+    vectors.send(template_words(marker_template(0, 1)) + threshold_words(30) + [rows_word(5), hit(20, 40),
+                 hit(40, 100), end_of_frame(), config_write(7 * 3 + 4, 0), config_write(ADDRESS_ROWS, 3),
+                 config_write(ADDRESS_THRESHOLD_LOW, 29), config_write(ADDRESS_THRESHOLD_HIGH, 0),
+                 config_read(ADDRESS_STATUS), hit(20, 40), end_of_frame()])
+    vectors.sync()
+
+    vectors.case("CONTROL and STATUS writes and register reads within a frame leave LATE clear")
+    vectors.send([hit(20, 40), config_write(ADDRESS_CONTROL, 0x00), config_write(ADDRESS_CONTROL, 0x01),
+                  config_write(ADDRESS_STATUS, 0x00), config_write(ADDRESS_STATUS, 0xFF),
+                  config_read(0), config_read(ADDRESS_ROWS), config_read(ADDRESS_THRESHOLD_LOW),
+                  config_read(ADDRESS_THRESHOLD_HIGH), config_read(ADDRESS_STATUS), hit(60, 100)])
+    vectors.sync()
+    vectors.send([end_of_frame(), config_read(ADDRESS_STATUS)])
+    vectors.sync()
+
+    vectors.case("unmapped and read-only writes within a frame set ADDRESS, not LATE")
+    vectors.send([hit(20, 40), config_write(0x31, 0x11), config_write(0x3F, 0x22), config_write(ADDRESS_IDENTIFICATION, 0),
+                  config_write(ADDRESS_REVISION, 0), config_read(ADDRESS_STATUS), end_of_frame()])
+    vectors.sync()
+    status_reads(vectors, 0x02)
+    vectors.sync()
+
+    vectors.case("TEMPLATE write right after the first hit sets LATE and is used from the next frame")
+    configure(vectors, marker_template(-1, 0), 30, 7)
+    hold_core(vectors)
+    vectors.send([config_read(ADDRESS_STATUS), hit(20, 40), config_write(7 * 2 + 3, 0), config_write(7 * 4 + 3, 20),
+                  config_read(ADDRESS_STATUS), config_read(7 * 4 + 3), hit(40, 100), end_of_frame(),
+                  config_read(ADDRESS_STATUS), hit(20, 40), hit(40, 100), end_of_frame()])
+    vectors.sync()
+    clear_late(vectors)
+
+    vectors.case("TEMPLATE writes to 0x00 and 0x30 after a first hit at row 200, with a clear in between")
+    hold_core(vectors)
+    vectors.send([hit(200, 40), config_write(0x00, 0), config_read(ADDRESS_STATUS)])
+    status_reads(vectors, STATUS_LATE)
+    vectors.send([config_write(0x30, 0), config_read(ADDRESS_STATUS), end_of_frame()])
+    vectors.sync()
+    clear_late(vectors)
+
+    vectors.case("ROWS write within a frame sets LATE and is used from the next frame")
+    configure(vectors, tilted_template(), 15, 7)
+    vectors.send([hit(30, 50), hit(31, 52), config_write(ADDRESS_ROWS, 0), config_read(ADDRESS_ROWS),
+                  config_read(ADDRESS_STATUS), hit(60, 80), hit(120, 7), end_of_frame()])
+    vectors.send([hit(30, 50), hit(31, 52), hit(60, 80), hit(120, 7), end_of_frame()])
+    vectors.sync()
+    clear_late(vectors)
+
+    vectors.case("THRESHOLD_LOW write right before the end-of-frame word sets LATE and is used from the next frame")
+    configure(vectors, centre_template(50), 40, 3)
+    hold_core(vectors)
+    vectors.send([hit(10, 10), hit(50, 50), config_write(ADDRESS_THRESHOLD_LOW, 60), end_of_frame(),
+                  config_read(ADDRESS_STATUS), hit(10, 10), hit(50, 50), end_of_frame()])
+    vectors.sync()
+    clear_late(vectors)
+
+    vectors.case("THRESHOLD_HIGH write after a dropped hit sets LATE beside ORDER and is used from the next frame")
+    configure(vectors, centre_template(50), 40, 3)
+    vectors.send([hit(10, 10), hit(5, 5), config_write(ADDRESS_THRESHOLD_HIGH, 0x01), config_read(ADDRESS_STATUS),
+                  hit(200, 30), end_of_frame(), hit(10, 10), hit(200, 30), end_of_frame()])
+    vectors.sync()
+    status_reads(vectors, 0x01)
+    vectors.sync()
+    clear_late(vectors)
+
+    vectors.case("STATUS writes of 0 and of 1 to bits 0, 1 and 7:3 keep LATE, 1 to bit 2 clears it")
+    configure(vectors, centre_template(50), 40, 3)
+    vectors.send([hit(10, 10), hit(5, 5), config_write(ADDRESS_THRESHOLD_LOW, 41), config_read(0x31)])
+    vectors.sync()
+    status_reads(vectors, 0x00, 0x01)
+    vectors.sync()
+    status_reads(vectors, 0x02)
+    vectors.sync()
+    status_reads(vectors, 0xF8, 0x03)
+    vectors.send([end_of_frame()])
+    vectors.sync()
+    status_reads(vectors, 0x04)
+    vectors.sync()
+    vectors.send([hit(10, 10), hit(5, 5), config_write(ADDRESS_ROWS, 1), config_read(0x31)])
+    status_reads(vectors, 0x04)
+    vectors.sync()
+    status_reads(vectors, 0xFF)
+    vectors.send([end_of_frame()])
+    vectors.sync()
+
+    vectors.case("random register writes, STATUS clears and reads within and between frames")
+    generator = random.Random(505)
+    vectors.gaps(48)
+    vectors.ready(READY_RANDOM, 80)
+    configure(vectors, disk_template(40, 2.0, 3), 25, 5)
+    for frame in range(4):
+        words = []
+        row = generator.randint(0, 40)
+        for _ in range(generator.randint(30, 60)):
+            choice = generator.random()
+            if choice < 0.10:
+                address = generator.choice([generator.randint(0, 48), ADDRESS_ROWS, ADDRESS_THRESHOLD_LOW,
+                                            ADDRESS_THRESHOLD_HIGH, ADDRESS_CONTROL])
+                value = generator.randint(0, 255)
+                if address < 49:
+                    value = generator.randint(-10, 50)
+                elif address == ADDRESS_THRESHOLD_LOW:
+                    value = generator.randint(15, 40)
+                elif address == ADDRESS_THRESHOLD_HIGH:
+                    value = 0
+                elif address == ADDRESS_CONTROL:
+                    value &= 0xFE
+                words += [config_write(address, value), config_read(ADDRESS_STATUS)]
+            elif choice < 0.16:
+                value = generator.choice([STATUS_LATE, 0x00, 0x03, 0xFB, 0xFF, generator.randint(0, 255)])
+                words += [config_write(ADDRESS_STATUS, value), config_read(ADDRESS_STATUS)]
+            elif choice < 0.175:
+                words.append(end_of_frame())
+            else:
+                row = min(255, row + generator.randint(0, 6))
+                words.append(hit(row, generator.randint(0, 255)))
+        vectors.send(words + [end_of_frame(), config_read(ADDRESS_STATUS)])
+        vectors.sync()
+    vectors.gaps(0)
+    vectors.ready(READY_HIGH)
+    status_reads(vectors, 0xFF)
+    vectors.sync()
+
+    vectors.case("rst_n in mid-frame with LATE set, THRESHOLD_LOW written in the first cycle after reset")
+    configure(vectors, marker_template(0, -1), 30, 7)
+    vectors.send([hit(20, 40), config_write(ADDRESS_THRESHOLD_HIGH, 0)])
+    vectors.sync()
+    vectors.send([hit(25, 60), hit(30, 80), hit(31, 90), hit(40, 10)])
+    vectors.reset(RESET_BOTH)
+    vectors.ready(READY_HIGH)
+    vectors.send([config_write(ADDRESS_THRESHOLD_LOW, 30), config_read(ADDRESS_STATUS),
+                  config_read(ADDRESS_THRESHOLD_LOW), config_read(ADDRESS_REVISION)])
+    vectors.sync()
+    vectors.send(template_words(marker_template(0, 1)) + [config_write(ADDRESS_THRESHOLD_HIGH, 0), hit(20, 40),
+                 config_write(ADDRESS_ROWS, 0), config_read(ADDRESS_STATUS), hit(60, 100), end_of_frame()])
+    vectors.sync()
+    clear_late(vectors)
+
+    vectors.case("rst_n in mid-frame with LATE set and core_clk stopped, ROWS written in the first cycle after reset")
+    vectors.send([hit(20, 40), config_write(7 * 3 + 3, 40), hit(20, 50)])
+    vectors.sync()
+    vectors.send([hit(25, 60), hit(30, 80)])
+    vectors.reset(RESET_CORE_STOPPED)
+    vectors.ready(READY_HIGH)
+    vectors.send([config_write(ADDRESS_ROWS, 1), config_read(ADDRESS_STATUS), config_read(ADDRESS_ROWS)])
+    vectors.sync()
+    configure(vectors, marker_template(1, 0), 30, 3)
+    vectors.send([hit(20, 40), hit(60, 100), end_of_frame(), config_read(ADDRESS_STATUS)])
+    vectors.sync()
+    clear_late(vectors)
+
+    vectors.case("rst_n in mid-frame with LATE set and io_clk stopped, a hit then a TEMPLATE write after reset")
+    vectors.send([hit(20, 40), config_write(ADDRESS_THRESHOLD_LOW, 31), hit(20, 50)])
+    vectors.sync()
+    vectors.send([hit(25, 60), hit(30, 80)])
+    vectors.reset(RESET_IO_STOPPED)
+    vectors.ready(READY_HIGH)
+    vectors.send([hit(20, 40), config_write(7 * 3 + 3, 60), config_read(ADDRESS_STATUS), end_of_frame()])
+    vectors.sync()
+    vectors.write()
+
+
 def main():
     os.makedirs(OUTPUT_DIRECTORY, exist_ok=True)
     make_workload()
@@ -835,6 +1042,7 @@ def main():
     make_random("random_a", 11, READY_RANDOM, "random peak_ready")
     make_random("random_b", 12, READY_AFTER_VALID, "peak_ready only after peak_valid")
     make_model_cases()
+    make_late()
     return 0
 
 
diff --git a/model/reference.py b/model/reference.py
index b33f6a1..e78b3df 100644
--- a/model/reference.py
+++ b/model/reference.py
@@ -27,7 +27,7 @@ ADDRESS_IDENTIFICATION = 0x48
 ADDRESS_REVISION = 0x49
 
 IDENTIFICATION = 0xBD
-REVISION = 0x01
+REVISION = 0x02
 
 RECORD_PEAK = 0 << 30
 RECORD_READ_BACK = 1 << 30
@@ -35,6 +35,7 @@ RECORD_FRAME_END = 2 << 30
 
 STATUS_ORDER = 0x01
 STATUS_ADDRESS = 0x02
+STATUS_LATE = 0x04
 
 
 def word(word_type, data):
@@ -93,6 +94,7 @@ class Plywood:
         self.threshold_high = 0x7F
         self.order_flag = False
         self.address_flag = False
+        self.late_flag = False
         self.frame_number = 0
         self.in_frame = False
         self.peak_count = 0
@@ -104,7 +106,13 @@ class Plywood:
 
     @property
     def status(self):
-        return (STATUS_ORDER if self.order_flag else 0) | (STATUS_ADDRESS if self.address_flag else 0)
+        return ((STATUS_ORDER if self.order_flag else 0) | (STATUS_ADDRESS if self.address_flag else 0)
+                | (STATUS_LATE if self.late_flag else 0))
+
+    # LATE is a warning and stays off the status pad
+    @property
+    def status_output(self):
+        return self.order_flag or self.address_flag
 
     @property
     def threshold(self):
@@ -223,6 +231,10 @@ class Plywood:
     # ------------------------------------------------------------------------
 
     def _write(self, address, value):
+        if self.in_frame and (address < TEMPLATE_SIZE * TEMPLATE_SIZE
+                              or address in (ADDRESS_ROWS, ADDRESS_THRESHOLD_LOW, ADDRESS_THRESHOLD_HIGH)):
+            self.late_flag = True
+
         if address < TEMPLATE_SIZE * TEMPLATE_SIZE:
             self.template[address] = value
         elif address == ADDRESS_ROWS:
@@ -239,6 +251,8 @@ class Plywood:
                 self.order_flag = False
             if value & STATUS_ADDRESS:
                 self.address_flag = False
+            if value & STATUS_LATE:
+                self.late_flag = False
         else:
             self.address_flag = True
 
@@ -341,11 +355,46 @@ def selftest():
     chip = Plywood()
     chip.run([config_read(a) for a in (0x00, 0x30, 0x40, 0x41, 0x42, 0x43, 0x44, 0x48, 0x49)])
     values = [r & 0xFF for r in chip.records]
-    assert values == [0, 0, 3, 0xFF, 0x7F, 0, 0, 0xBD, 0x01], values
+    assert values == [0, 0, 3, 0xFF, 0x7F, 0, 0, 0xBD, 0x02], values
     chip.run([config_write(0x48, 0x12), config_read(0x48), config_read(ADDRESS_STATUS),
               config_write(ADDRESS_STATUS, STATUS_ADDRESS), config_read(0x31), config_read(ADDRESS_STATUS)])
     values = [r & 0xFF for r in chip.records[9:]]
     assert values == [0xBD, STATUS_ADDRESS, 0, STATUS_ADDRESS], values
+
+    # LATE from a write inside a frame only, and the write still waits for the next frame
+    chip = Plywood()
+    chip.run([config_write(7 * 3 + 3, 100), config_write(ADDRESS_THRESHOLD_LOW, 40),
+              config_write(ADDRESS_THRESHOLD_HIGH, 0), end_of_frame(), config_write(ADDRESS_ROWS, 3),
+              config_read(ADDRESS_STATUS), hit(10, 20), config_write(7 * 3 + 3, 0), config_read(ADDRESS_STATUS),
+              end_of_frame(), hit(10, 20), end_of_frame()])
+    assert chip.records == [RECORD_FRAME_END, RECORD_READ_BACK | (ADDRESS_STATUS << 8),
+                            RECORD_READ_BACK | (ADDRESS_STATUS << 8) | STATUS_LATE,
+                            peak_record(160, 320, 0), RECORD_FRAME_END | (1 << 16) | 1,
+                            RECORD_FRAME_END | (2 << 16)], chip.records
+    assert chip.status == STATUS_LATE and not chip.status_output
+
+    # Each of ROWS and both threshold bytes sets it, CONTROL, STATUS, unmapped writes and reads do not
+    for address in (0x00, 0x30, ADDRESS_ROWS, ADDRESS_THRESHOLD_LOW, ADDRESS_THRESHOLD_HIGH,
+                    ADDRESS_CONTROL, ADDRESS_STATUS, 0x31, ADDRESS_REVISION):
+        chip = Plywood()
+        chip.run([hit(3, 3), config_write(address, 0), config_read(0x30), hit(4, 4)])
+        assert chip.late_flag == (address <= 0x30 or address in (ADDRESS_ROWS, ADDRESS_THRESHOLD_LOW,
+                                                                 ADDRESS_THRESHOLD_HIGH)), address
+
+    # Write 1 clears, write 0 keeps, ORDER and ADDRESS clear on their own bits
+    chip = Plywood()
+    chip.run([hit(9, 9), hit(8, 9), config_write(ADDRESS_ROWS, 1), config_read(0x31),
+              config_write(ADDRESS_STATUS, 0xF8), config_read(ADDRESS_STATUS),
+              config_write(ADDRESS_STATUS, 0x03), config_read(ADDRESS_STATUS),
+              config_write(ADDRESS_STATUS, 0x04), config_read(ADDRESS_STATUS)])
+    values = [r & 0xFF for r in chip.records[1:]]
+    assert values == [0x07, 0x04, 0x00], values
+
+    # Reset clears it
+    chip.run([config_write(ADDRESS_ROWS, 1)])
+    assert chip.late_flag
+    chip.reset()
+    assert chip.status == 0
     print("reference model: hand-computed cases pass")
 
 
diff --git a/rtl/accumulator.sv b/rtl/accumulator.sv
index e6960c3..275e2f1 100644
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -43,6 +43,7 @@ module accumulator #(
     logic [7:0]  config_read_data;
     logic        load_working;
     logic        set_order;
+    logic        frame_open;
     logic        frame_clear;
     logic [1:0]  working_rows;
     logic [14:0] threshold;
@@ -78,6 +79,7 @@ module accumulator #(
         .config_read_data      (config_read_data),
         .load_working          (load_working),
         .set_order             (set_order),
+        .frame_open            (frame_open),
         .frame_clear           (frame_clear),
         .working_rows          (working_rows),
         .threshold             (threshold),
@@ -115,6 +117,7 @@ module accumulator #(
         .read_data     (config_read_data),
         .load_working  (load_working),
         .set_order     (set_order),
+        .frame_open    (frame_open),
         .frame_clear   (frame_clear),
         .row_index0    (row_index0),
         .row_index1    (row_index1),
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 3e8c4d1..a3b43e4 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -17,6 +17,7 @@ module config_registers (
     // Frame start and error events
     input  logic        load_working,
     input  logic        set_order,
+    input  logic        frame_open,
     output logic        frame_clear,
 
     // Working configuration
@@ -45,7 +46,7 @@ module config_registers (
     localparam logic [7:0] ADDRESS_IDENTIFICATION = 8'h48;
     localparam logic [7:0] ADDRESS_REVISION       = 8'h49;
     localparam logic [7:0] IDENTIFICATION         = 8'hBD;
-    localparam logic [7:0] REVISION               = 8'h01;
+    localparam logic [7:0] REVISION               = 8'h02;
 
     logic select_template;
     logic select_rows;
@@ -184,15 +185,22 @@ module config_registers (
 
     logic flag_order_q;
     logic flag_address_q;
+    logic flag_late_q;
     logic bad_access;
+    logic late_write;
 
     // Unmapped reads and writes, and writes to the read-only registers
     assign bad_access = (read_enable && !mapped) || (write_enable && !writable);
 
+    // Configuration written while a frame is open
+    assign late_write = write_enable && frame_open
+                     && (select_template || select_rows || select_threshold_low || select_threshold_high);
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             flag_order_q   <= 1'b0;
             flag_address_q <= 1'b0;
+            flag_late_q    <= 1'b0;
         end else begin
             if (set_order) begin
                 flag_order_q <= 1'b1;
@@ -204,6 +212,11 @@ module config_registers (
             end else if (write_enable && select_status && write_data[1]) begin
                 flag_address_q <= 1'b0;
             end
+            if (late_write) begin
+                flag_late_q <= 1'b1;
+            end else if (write_enable && select_status && write_data[2]) begin
+                flag_late_q <= 1'b0;
+            end
         end
     end
 
@@ -241,7 +254,7 @@ module config_registers (
             read_data = {1'b0, threshold_high_q};
         end
         if (select_status) begin
-            read_data = {6'd0, flag_address_q, flag_order_q};
+            read_data = {5'd0, flag_late_q, flag_address_q, flag_order_q};
         end
         if (select_identification) begin
             read_data = IDENTIFICATION;
diff --git a/rtl/row_sequencer.sv b/rtl/row_sequencer.sv
index abf75cb..459edc9 100644
--- a/rtl/row_sequencer.sv
+++ b/rtl/row_sequencer.sv
@@ -23,6 +23,7 @@ module row_sequencer #(
     input  logic [7:0]  config_read_data,
     output logic        load_working,
     output logic        set_order,
+    output logic        frame_open,
     input  logic        frame_clear,
     input  logic [1:0]  working_rows,
     input  logic [14:0] threshold,
@@ -146,6 +147,7 @@ module row_sequencer #(
     assign config_write_data = word_data[7:0];
     assign load_working      = do_open;
     assign set_order         = do_drop;
+    assign frame_open        = frame_open_q;
 
     // ------------------------------------------------------------------------
     // Drain slot
diff --git a/tb/plywood_tb.sv b/tb/plywood_tb.sv
index fb584de..5520a4d 100644
--- a/tb/plywood_tb.sv
+++ b/tb/plywood_tb.sv
@@ -140,6 +140,7 @@ module plywood_tb;
     logic [31:0] stimulus [ENTRIES];
     logic [31:0] expected [ENTRIES];
     string       test_name;
+    string       cases_folder = "tests/cases/";
     int unsigned seed = 1;
     int unsigned entry_count;
     int unsigned expected_count;
@@ -561,17 +562,20 @@ module plywood_tb;
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
         void'($value$plusargs("seed=%d", seed));
+        void'($value$plusargs("cases=%s", cases_folder));
+        if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/")
+            cases_folder = {cases_folder, "/"};
         input_random = step_random(32'h1234_5678 ^ seed);
         output_random = step_random(32'h8765_4321 + seed * 32'h9E37_79B9);
 
         foreach (stimulus[i]) stimulus[i] = 32'h0;
         foreach (expected[i]) expected[i] = 32'h0;
-        $readmemh({"tests/cases/", test_name, ".in.hex"}, stimulus);
-        $readmemh({"tests/cases/", test_name, ".out.hex"}, expected, 0);
+        $readmemh({cases_folder, test_name, ".in.hex"}, stimulus);
+        $readmemh({cases_folder, test_name, ".out.hex"}, expected, 0);
         entry_count = stimulus[0];
         expected_count = expected[0];
         if (entry_count == 0 || entry_count > ENTRIES - 2 || expected_count > ENTRIES - 1)
-            fail($sformatf("no usable vectors for test %s", test_name));
+            fail($sformatf("no usable vectors for test %s in %s", test_name, cases_folder));
         for (int i = 0; i < int'(expected_count); i++)
             expected[i] = expected[i + 1];
         watchdog_ns = longint'(stimulus[1]) * 1000;
