diff --git a/rtl/ogc_boxer.sv b/rtl/ogc_boxer.sv
--- a/rtl/ogc_boxer.sv
+++ b/rtl/ogc_boxer.sv
@@ -92,6 +92,7 @@
   state_t state;
   logic [9:0] label;
   logic [9:0] box_count;
+  logic [3:0] status_sequence;
   logic [2:0] phase;
   logic [3:0] step;
   logic [4:0] shift;
@@ -472,7 +473,7 @@
 
       STATUS_SECOND: begin
         beat_valid = 1'b1;
-        beat = {1'b1, 4'b0000, stat_dropped_points, stat_bin_cycles, stat_label_start};
+        beat = {1'b1, status_sequence, stat_dropped_points, stat_bin_cycles, stat_label_start};
       end
 
       default: begin
@@ -487,6 +488,7 @@
       boxer_busy <= 1'b0;
       label <= '0;
       box_count <= '0;
+      status_sequence <= '0;
       phase <= '0;
       step <= '0;
       shift <= '0;
@@ -704,6 +706,7 @@
         STATUS_SECOND: begin
           if (beat_ready) begin
             state <= DRAIN;
+            status_sequence <= status_sequence + 1'b1;
           end
         end
 
diff --git a/model/ogc_model.py b/model/ogc_model.py
--- a/model/ogc_model.py
+++ b/model/ogc_model.py
@@ -156,10 +156,10 @@ def box_beats(box):
     return [(0, beat0), (0, beat1)]
 
 
-def status_beats(stats):
+def status_beats(stats, sequence):
     # timing fields (label_cycles, label_start, bin_cycles) stay 0, the testbench masks them
     beat0 = stats.boxes | stats.unlabeled << 10 | stats.merges << 24
-    beat1 = min(stats.dropped, 0xFFFF) << 44
+    beat1 = min(stats.dropped, 0xFFFF) << 44 | (sequence & 0xF) << 60
     return [(0, beat0), (1, beat1)]
 
 
@@ -170,6 +170,8 @@ class OgcModel:
         self.registers = Registers()
         self.trig = [None] * 256
         self.frames = []
+        # status records sent since the core reset, which a new model stands for
+        self.sequence = 0
         self._open_frame()
 
     def _open_frame(self):
@@ -315,7 +317,8 @@ class OgcModel:
             if entry.n >= self.registers.box_min:
                 out += box_beats(make_box(label, entry))
                 stats.boxes += 1
-        out += status_beats(stats)
+        out += status_beats(stats, self.sequence)
+        self.sequence = (self.sequence + 1) & 0xF
         self.frames.append(stats)
         self._open_frame()
         return out
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -112,7 +112,7 @@ class Frames(unittest.TestCase):
         beats += [(0, config_beat(ADDR_RANGE_MIN, 1000)), (0, point_beat(10, 0, 0)),
                   (1, point_beat(1000 + 64 * 64, 0, 0))]
         model, out = run(beats)
-        self.assertEqual(out, [(0, 0), (1, 0), (0, 0), (1, 2 << 44)])
+        self.assertEqual(out, [(0, 0), (1, 0), (0, 0), (1, 2 << 44 | 1 << 60)])
 
     def test_label_exhaustion(self):
         points = [(r, c) for r in range(0, 64, 2) for c in range(0, 128, 2)]
@@ -126,5 +126,30 @@ class Frames(unittest.TestCase):
         self.assertEqual(out[-2:], [(0, 512 | 1536 << 10), (1, 0)])
 
 
+class Sequence(unittest.TestCase):
+    def test_wraps_after_fifteen(self):
+        model, out = run(trig_load() + [(0, end_beat())] * 18)
+        self.assertEqual(len(out), 36)
+        self.assertEqual([beat >> 60 for _, beat in out[1::2]], list(range(16)) + [0, 1])
+        self.assertEqual([beat for _, beat in out[0::2]], [0] * 18)
+        self.assertEqual([tlast for tlast, _ in out], [0, 1] * 18)
+
+    def test_counts_records_of_every_kind(self):
+        beats = trig_load() + cells([(3, 5)]) + [(0, end_beat())]
+        beats += [(0, config_beat(ADDR_RANGE_MIN, 1000)), (1, point_beat(10, 0, 0))]
+        beats += [(1, config_beat(ADDR_RANGE_MIN, 0))] + cells([(7, 9), (9, 40)])
+        model, out = run(beats)
+        records = [beat for tlast, beat in out if tlast]
+        self.assertEqual([beat >> 60 for beat in records], [0, 1, 2, 3])
+        self.assertEqual(records[2] & ~(0xF << 60), 1 << 44)
+        self.assertEqual(len(out), 2 * 3 + 2 * 4)
+
+    def test_fresh_model_starts_at_zero(self):
+        first, _ = run(trig_load() + [(0, end_beat())] * 5)
+        self.assertEqual(first.sequence, 5)
+        second, out = run(trig_load() + [(0, end_beat())])
+        self.assertEqual(out[1], (1, 0))
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/tb/arendal_ogc_tb.sv b/tb/arendal_ogc_tb.sv
--- a/tb/arendal_ogc_tb.sv
+++ b/tb/arendal_ogc_tb.sv
@@ -1,5 +1,11 @@
 `timescale 1ns/1ps
 
+// case files are read from tests/cases/ under the folder the bench runs in, unless CASE_DIR names another
+`ifndef CASE_DIR
+`define CASE_DIR tests/cases/
+`endif
+`define TEXT_OF(name) `"name`"
+
 module arendal_ogc_tb;
 
   import ogc_tb_pkg::*;
@@ -132,6 +138,8 @@ module arendal_ogc_tb;
   int rec_label_cycles [RECORDS];
   int rec_bin_cycles [RECORDS];
   int rec_merges [RECORDS];
+  bit rec_from_reset [RECORDS];
+  int rec_sequence [RECORDS];
 
   entry_t play_queue [$];
   int expect_queue [$];
@@ -213,6 +221,12 @@ module arendal_ogc_tb;
   int flushed_frames = 0;
   int flushed_position = 0;
 
+  // status records since the core reset acted, and a frame held back until the core reset's release
+  int status_count = 0;
+  bit play_hold = 1'b0;
+  longint core_release_fe_edge = 0;
+  longint first_taken_fe_edge = 0;
+
   // frames built in the bench, each object a single cell
   localparam int BUILT_CELLS = 8;
   int built_cells = 0;
@@ -344,7 +358,7 @@ module arendal_ogc_tb;
     fe_reset_step();
 
     // next beat
-    if (play_queue.size() > 0 && !head_loaded) begin
+    if (play_queue.size() > 0 && !head_loaded && !play_hold) begin
       head_loaded = 1'b1;
       gap_count = play_queue[0].gap;
     end
@@ -395,6 +409,9 @@ module arendal_ogc_tb;
     data = head.line[63:0];
     accepted_beats = accepted_beats + 1;
     last_progress_edge = core_edges;
+    if (first_taken_fe_edge == 0) begin
+      first_taken_fe_edge = fe_edges;
+    end
     if (frame < 0) begin
       return;
     end
@@ -515,6 +532,8 @@ module arendal_ogc_tb;
     rst_core_n = 1'b1;
     core_reset_on = 1'b0;
     core_released_once = 1'b1;
+    core_release_fe_edge = fe_edges;
+    play_hold = 1'b0;
     if (inject_active && fe_released_once) begin
       inject_active = 1'b0;
     end
@@ -636,6 +655,7 @@ module arendal_ogc_tb;
     expect_queue.delete();
     out_position = 0;
     previous_done = -1;
+    status_count = 0;
   endtask
 
   task automatic check_beat(input logic [63:0] data, input logic last);
@@ -664,8 +684,19 @@ module arendal_ogc_tb;
       end
     end else if (expected_last) begin
       mask = ~STATUS1_TIMING;
+
+      // the sequence number is the bench's own count, which the case must match where it is played from reset
+      if (rec_from_reset[frame] && expected[63:60] != 4'(status_count)) begin
+        fail($sformatf("%s frame %0d: sequence number %0d in the case, %0d status records since the core reset",
+                       case_name, case_frame, expected[63:60], status_count));
+      end
+      expected[63:60] = 4'(status_count);
     end
 
+    if (expected_last && data[63:60] !== expected[63:60]) begin
+      fail($sformatf("%s frame %0d: sequence number %0d, expected %0d for %0d status records since the core reset",
+                     case_name, case_frame, data[63:60], expected[63:60], status_count));
+    end
     if ((data & mask) !== (expected & mask) || last !== expected_last) begin
       fail($sformatf("%s frame %0d beat %0d (case beat %0d): got %h tlast %b, expected %h tlast %b, compared bits %h",
                      case_name, case_frame, out_position, index, data, last,
@@ -677,6 +708,8 @@ module arendal_ogc_tb;
     end
     out_position = out_position + 1;
     if (expected_last) begin
+      rec_sequence[frame] = int'(data[63:60]);
+      status_count = status_count + 1;
       check_timing(frame, status0_seen, data);
       rec_done[frame] = 1'b1;
       rec_done_edge[frame] = core_edges;
@@ -798,7 +831,7 @@ module arendal_ogc_tb;
     logic [63:0] data;
 
     case_name = name;
-    base = {"tests/cases/", name};
+    base = {`TEXT_OF(`CASE_DIR), name};
     for (int i = 0; i < IN_DEPTH; i++) begin
       case_in[i] = LINE_UNSET;
     end
@@ -867,6 +900,10 @@ module arendal_ogc_tb;
       if (int'(data[23:10]) != info_occupied[f] - info_labeled[f] || status_merges(data) != info_merges[f]) begin
         fail($sformatf("%s frame %0d: status record and info file disagree", name, f));
       end
+      if (case_out[last_out[f]][63:60] != 4'(f)) begin
+        fail($sformatf("%s frame %0d: sequence number %0d in a case written from reset", name, f,
+                       case_out[last_out[f]][63:60]));
+      end
       if (2 * boxes + 2 != last_out[f] - first_out[f] + 1) begin
         fail($sformatf("%s frame %0d: %0d boxes in %0d beats", name, f, boxes, last_out[f] - first_out[f] + 1));
       end
@@ -951,6 +988,8 @@ module arendal_ogc_tb;
     rec_label_cycles[frame] = 0;
     rec_bin_cycles[frame] = 0;
     rec_merges[frame] = 0;
+    rec_from_reset[frame] = 1'b0;
+    rec_sequence[frame] = -1;
     return frame;
   endfunction
 
@@ -1083,9 +1122,12 @@ module arendal_ogc_tb;
 
   task automatic play_case(input string name, input int gap_mode);
     int frame;
+    bit from_reset;
+    from_reset = (records == 0);
     load_case(name);
     for (int f = 0; f < case_frames; f++) begin
       push_case_frame(f, gap_mode, -1, 1'b0, frame);
+      rec_from_reset[frame] = from_reset;
     end
     push_trailing(gap_mode);
   endtask
@@ -1412,6 +1454,88 @@ module arendal_ogc_tb;
     play_built(0);
   endtask
 
+  task automatic check_sequence(input int frame, input int expected, input string what);
+    if (!rec_done[frame]) begin
+      fail($sformatf("sequence: no status record %s", what));
+    end
+    if (rec_sequence[frame] != expected) begin
+      fail($sformatf("sequence: %s carries %0d, expected %0d", what, rec_sequence[frame], expected));
+    end
+    $display("sequence: %s carries %0d", what, rec_sequence[frame]);
+  endtask
+
+  // a wrap of the status sequence number, then every kind of reset in mid-sequence
+  task automatic run_sequence();
+    int previous;
+    int frame;
+    int passes;
+    int after_fe_done;
+    int after_fe_output;
+    int after_core_output;
+    int after_both_done;
+    int between;
+    load_case("reset");
+
+    // at least 17 records from power-on, the first pass held to the case
+    passes = (16 + case_frames) / case_frames;
+    for (int pass = 0; pass < passes; pass++) begin
+
+      // the last pass with one ready cycle in many, so that each record's second beat waits to be taken
+      if (pass == passes - 1) begin
+        wait_drained();
+        ready_mode = READY_SLOW;
+      end
+      for (int f = 0; f < case_frames; f++) begin
+        push_case_frame(f, GAP_NONE, -1, 1'b0, previous);
+        rec_from_reset[previous] = (pass == 0);
+      end
+    end
+    wait_drained();
+    ready_mode = READY_ONE;
+    check_sequence(previous, (passes * case_frames - 1) % 16, $sformatf("record %0d", passes * case_frames - 1));
+
+    // rst_core_n alone between records, the next frame offered in the first clk_fe cycle after release
+    play_hold = 1'b1;
+    push_case_frame(0, GAP_NONE, -1, 1'b1, frame);
+    rec_from_reset[frame] = 1'b1;
+    first_taken_fe_edge = 0;
+    idle_reset(RESET_CORE);
+    while (first_taken_fe_edge == 0) begin
+      @(negedge clk_core);
+    end
+    $display("sequence: first beat after the core reset taken %0d clk_fe cycles after release",
+             first_taken_fe_edge - core_release_fe_edge);
+    wait_drained();
+    check_sequence(frame, 0, "the first record after an idle core reset");
+    previous = frame;
+
+    // rst_fe_n alone, abandoning a binned frame and then during a record
+    reset_trial(RESET_FE, WHEN_DONE, 3, RESET_CYCLES_MIN, RESET_CYCLES_MIN, 1'b1, 1, GAP_NONE, previous);
+    after_fe_done = previous;
+    reset_trial(RESET_FE, WHEN_OUTPUT, 5, RESET_CYCLES_MIN, RESET_CYCLES_MIN, 1'b1, 2, GAP_NONE, previous);
+    after_fe_output = previous;
+
+    // rst_core_n alone during the record after that one, which is cut off
+    push_case_frame(0, GAP_NONE, -1, 1'b0, previous);
+    reset_trial(RESET_CORE, WHEN_OUTPUT, 2, RESET_CYCLES_MIN, RESET_CYCLES_MIN, 1'b1, 3, GAP_NONE, previous);
+    after_core_output = previous;
+
+    // both resets at their shortest, after a record and during one, in either order of release
+    reset_trial(RESET_BOTH, WHEN_DONE, 0, RESET_CYCLES_MIN, RESET_CYCLES_MIN, 1'b1, 1, GAP_NONE, previous);
+    after_both_done = previous;
+    push_case_frame(2, GAP_NONE, -1, 1'b0, between);
+    push_case_frame(0, GAP_NONE, -1, 1'b0, previous);
+    reset_trial(RESET_BOTH, WHEN_OUTPUT, 4, RESET_CYCLES_MIN, RESET_CYCLES_MIN, 1'b0, 3, GAP_NONE, previous);
+    wait_drained();
+
+    check_sequence(after_fe_done, 1, "the record after a frame abandoned by a front-end reset");
+    check_sequence(after_fe_output, 2, "the record after a front-end reset during a record");
+    check_sequence(after_core_output, 0, "the first record after a core reset during a record");
+    check_sequence(after_both_done, 0, "the first record after both resets, front end released first");
+    check_sequence(between, 1, "the record after that");
+    check_sequence(previous, 0, "the first record after both resets during a record, core released first");
+  endtask
+
   // figures of the workload run
   task automatic workload_figures();
     int frame;
@@ -1471,6 +1595,10 @@ module arendal_ogc_tb;
         run_last_point();
         finish_run();
       end
+      "sequence": begin
+        run_sequence();
+        finish_run();
+      end
       "random": begin
         ready_mode = READY_RANDOM;
         play_case("random", GAP_RANDOM);
diff --git a/tests/cases/config.out.hex b/tests/cases/config.out.hex
--- a/tests/cases/config.out.hex
+++ b/tests/cases/config.out.hex
@@ -12,7 +12,7 @@
 00000000000000005
 10000500000000000
 00000000000000000
-10000000000000000
+11000000000000000
 002E10E7002AA068A
 000000B002FFB00CA
 00318F9AE0045F290
@@ -34,11 +34,11 @@
 00861D7A211921A80
 000000BFDAFD20031
 0000000000000000A
-10000A00000000000
+12000A00000000000
 0013F3DF4F933FE10
 000000609008B00AE
 001B63080FB70FAE7
 000000509508F0000
 00000000000000002
-10000000000000000
+13000000000000000
 F0000000000000000
diff --git a/tests/cases/limits.out.hex b/tests/cases/limits.out.hex
--- a/tests/cases/limits.out.hex
+++ b/tests/cases/limits.out.hex
@@ -306,7 +306,7 @@
 000000000E0C00100
 00000017FF7FF0000
 00000000000000017
-10003D00000000000
+11003D00000000000
 000000000E010E010
 0000BF47FF8000000
 09C4E2000FFF8FFF8
@@ -318,5 +318,5 @@
 06E86C000FFF8E010
 0000BF47FF8000000
 00000000000000005
-10000000000000000
+12000000000000000
 F0000000000000000
diff --git a/tests/cases/random.out.hex b/tests/cases/random.out.hex
--- a/tests/cases/random.out.hex
+++ b/tests/cases/random.out.hex
@@ -184,7 +184,7 @@
 00833215B15FAE8F3
 00000260540360050
 00000000021000032
-10003B00000000000
+11003B00000000000
 005C822B40F7FF2CB
 00000350090070181
 009EF19C2EF930D06
@@ -258,5 +258,5 @@
 003A2377C0650E0AE
 000000B02C02C0000
 00000000017000024
-10002D00000000000
+12002D00000000000
 F0000000000000000
diff --git a/tests/cases/reset.out.hex b/tests/cases/reset.out.hex
--- a/tests/cases/reset.out.hex
+++ b/tests/cases/reset.out.hex
@@ -22,7 +22,7 @@
 00567E0FA11E60F2E
 000001C0D00C5014A
 00000000001000005
-10000000000000000
+11000000000000000
 001BA308D07D7FEFC
 00000100FB0F00118
 000C1051100C40850
@@ -32,7 +32,7 @@
 0053B17B4E5BE0B80
 000001805404901CD
 00000000002000004
-10000000000000000
+12000000000000000
 0014BDCF0FC670326
 000000C0EC0E300CC
 000C6107FFDC0FB0B
@@ -46,5 +46,5 @@
 00364CB2C08951EB0
 000000307C0760000
 00000000002000006
-10000000000000000
+13000000000000000
 F0000000000000000
diff --git a/tests/cases/review.out.hex b/tests/cases/review.out.hex
--- a/tests/cases/review.out.hex
+++ b/tests/cases/review.out.hex
@@ -52,7 +52,7 @@
 039B1DFC4F33EF26B
 00000750CC0C01371
 0000000001B00000D
-10000000000000000
+11000000000000000
 000CD0E9E00040310
 00000040080010000
 00115E5C8FFF00570
@@ -76,7 +76,7 @@
 007A1C52B01141B93
 00000180A609C0246
 0000000000500000B
-10000000000000000
+12000000000000000
 000D70F8D002E007A
 00000080BD0B40007
 0051D0000FFF8FFF8
@@ -104,7 +104,7 @@
 002B9F942EF24F6C8
 000000802B0210103
 000000001F300080D
-10000000000000000
+13000000000000000
 002141810023A02D9
 00000120E30D80103
 002070CEDFF7DFC45
@@ -118,7 +118,7 @@
 0028802D9F7A00270
 000001203D03401D9
 00000000006000006
-10000000000000000
+14000000000000000
 001DF143602560314
 00000200730670100
 00200CC8C03A7FE74
@@ -144,7 +144,7 @@
 0024A1707F93505D3
 00000260CB0BF01ED
 0000000000000000C
-10000000000000000
+15000000000000000
 002DF2C29FFF4FFF6
 000013E0D20C602B2
 008D6C9ED0000FFFD
@@ -1008,7 +1008,7 @@
 000000000F2D0E2E0
 00000010420420000
 000000000110001AF
-10000000000000000
+16000000000000000
 002D934E00002FFE1
 000012509808C0289
 0095B279E0056FF56
@@ -1294,9 +1294,9 @@
 000000000ED6019F0
 000000301C0110000
 0000000004D00008E
-10000000000000000
+17000000000000000
 00000000000000000
-10000000000000000
+18000000000000000
 000C8000000000054
 000000703FFFD0000
 00000000000200030
@@ -1304,5 +1304,5 @@
 0025F09011273F700
 000000500B003009C
 00000000000000003
-10000000000000000
+19000000000000000
 F0000000000000000
diff --git a/tests/cases/workload.out.hex b/tests/cases/workload.out.hex
--- a/tests/cases/workload.out.hex
+++ b/tests/cases/workload.out.hex
@@ -768,5 +768,5 @@
 00763CE12F54CE1F3
 000001C08707B004E
 0000000000700001C
-10000000000000000
+11000000000000000
 F0000000000000000
