diff -ruN a/rtl/acq_detector.sv b/rtl/acq_detector.sv
--- a/rtl/acq_detector.sv	2026-12-22 00:41:15.411115322 +0000
+++ b/rtl/acq_detector.sv	2026-12-22 00:41:15.617897475 +0000
@@ -216,7 +216,7 @@
 
   always_ff @(posedge gated_clk) begin
     if (ratio_valid_q) begin
-      detected_q <= (peak_q != '0) && (signed'(ratio_q) >= signed'(threshold_q));
+      detected_q <= (peak_q != '0) && (signed'(threshold_q) > 0) && (signed'(ratio_q) >= signed'(threshold_q));
     end
   end
 
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -335,8 +335,11 @@
     assert total < (1 << 28)
     ratio = log2_convert(peak) - log2_convert(total) + (11 << 16)
     assert -(1 << 21) <= ratio < (1 << 21)
-    return dict(peak_bin=peak_bin, peak=peak, ratio=ratio, detected=peak != 0 and ratio >= signed(threshold, 22),
-                total=total)
+
+    # a threshold of zero or below turns detection off
+    threshold = signed(threshold, 22)
+    detected = peak != 0 and threshold > 0 and ratio >= threshold
+    return dict(peak_bin=peak_bin, peak=peak, ratio=ratio, detected=detected, total=total)
 
 
 # sequencer
--- a/model/cases.py
+++ b/model/cases.py
@@ -15,11 +15,17 @@
 
 WEAK_THRESHOLD = 0x24000
 MAX_THRESHOLD = 0x1FFFFF
-LOW_THRESHOLD = 0
+MOST_NEGATIVE_THRESHOLD = 0x200000
+MINUS_ONE_THRESHOLD = 0x3FFFFF
+
+# the ring writes this setting during the drift search, whose result must show it taken by a
+# detection; zero turns detection off, so the search takes the smallest positive setting, which
+# is what a user sets to report nearly every nonzero peak
+LOW_THRESHOLD = 1
 BUSY_STEP_OFFSET = (1 << 18) + 0x3600
 
 
-def misc_frames():
+def misc_frames(ratio):
     """Frames after the tables, in the order the testbench indexes them."""
     garbage_twiddle = 0x12345678
     garbage_code = 0x0123456789ABCDEF
@@ -30,7 +36,7 @@
         ("threshold_default", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD,
                                                model.DEFAULT_THRESHOLD)),
         ("threshold_max", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD, MAX_THRESHOLD)),
-        ("threshold_zero", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD, LOW_THRESHOLD)),
+        ("threshold_low", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD, LOW_THRESHOLD)),
         ("twiddle_garbage", model.ring_frame(model.TARGET_TWIDDLE, 5, garbage_twiddle)),
         ("code_garbage", model.ring_frame(model.TARGET_CODE, 7, garbage_code)),
         ("secondary_garbage", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_SECONDARY_CODE,
@@ -44,6 +50,13 @@
         ("other_node", model.ring_frame(model.TARGET_TWIDDLE, 5, garbage_twiddle, node=0x40)),
         ("header_only", [model.NODE_ADDRESS, model.TARGET_TWIDDLE]),
         ("code_address", model.ring_frame(model.TARGET_CODE, 0x300, garbage_code)),
+        ("threshold_zero", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD, 0)),
+        ("threshold_minus_one", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD,
+                                                 MINUS_ONE_THRESHOLD)),
+        ("threshold_most_negative", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD,
+                                                     MOST_NEGATIVE_THRESHOLD)),
+        ("threshold_ratio", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD, ratio)),
+        ("threshold_above_ratio", model.ring_frame(model.TARGET_SETTINGS, model.SETTING_THRESHOLD, ratio + 1)),
     ]
 
 
@@ -140,8 +153,6 @@
         return model.hypothesis_response(0, True, engine.hypothesis(params, 0, threshold))
 
     def run(self):
-        misc = misc_frames()
-
         # snapshots
         self.streams["weak"] = (0, weak_stream(7, 1250.0, 1234.5, 3))
         self.streams["strong"] = (1, strong_stream(5))
@@ -164,7 +175,7 @@
         # workload and shared short searches
         one = model.SearchParams(1, 1, 3, 0, step, 0, carrier, 0)
         fifteen = model.SearchParams(15, 1, 3, 0, step, 0, carrier, 0)
-        self.search("weak P=1", "weak", 0, self.code_prn, nh20, WEAK_THRESHOLD, one)
+        weak_one = self.search("weak P=1", "weak", 0, self.code_prn, nh20, WEAK_THRESHOLD, one)
         self.search("weak P=15", "weak", 0, self.code_prn, nh20, WEAK_THRESHOLD, fifteen, detected_at(weak_bin))
 
         # four hypotheses for backpressure, stepping code rate and carrier both ways
@@ -228,7 +239,19 @@
         self.notes.append(f"  sign change between the two chips in {changes} of {upper.periods} periods")
         assert changes >= upper.periods // 2
 
+        # threshold boundaries on one nonzero peak, in the order the threshold run sends them
+        ratio = weak_one[0]["ratio"]
+        assert 0 < ratio < model.DEFAULT_THRESHOLD
+        boundaries = [("0", 0, False), ("+1 LSB", LOW_THRESHOLD, True), ("-1 LSB", MINUS_ONE_THRESHOLD, False),
+                      ("most negative", MOST_NEGATIVE_THRESHOLD, False),
+                      ("default", model.DEFAULT_THRESHOLD, False), ("at the ratio", ratio, True),
+                      ("1 LSB above the ratio", ratio + 1, False)]
+        for name, threshold, wanted in boundaries:
+            results = self.search(f"weak P=1 threshold {name}", "weak", 0, self.code_prn, nh20, threshold, one)
+            assert results[0]["peak"] != 0 and results[0]["detected"] == wanted
+
         # frames
+        misc = misc_frames(ratio)
         frames = [model.ring_frame(model.TARGET_TWIDDLE, a, w) for a, w in enumerate(self.engine.twiddles)]
         frames += [model.ring_frame(model.TARGET_CODE, a, w) for a, w in enumerate(self.code_prn)]
         frames += [model.ring_frame(model.TARGET_CODE, a, w) for a, w in enumerate(code_full)]
--- a/tests/cases/expected.txt
+++ b/tests/cases/expected.txt
@@ -10,11 +10,18 @@
 6 weak P=1 rotated 64: h0 bin 105 peak 23 ratio 1.852
 7 weak3 P=10 upper bins: h0 bin 1730 peak 145 ratio 2.839 detected
   sign change between the two chips in 8 of 10 periods
+8 weak P=1 threshold 0: h0 bin 1084 peak 21 ratio 1.723
+9 weak P=1 threshold +1 LSB: h0 bin 1084 peak 21 ratio 1.723 detected
+10 weak P=1 threshold -1 LSB: h0 bin 1084 peak 21 ratio 1.723
+11 weak P=1 threshold most negative: h0 bin 1084 peak 21 ratio 1.723
+12 weak P=1 threshold default: h0 bin 1084 peak 21 ratio 1.723
+13 weak P=1 threshold at the ratio: h0 bin 1084 peak 21 ratio 1.723 detected
+14 weak P=1 threshold 1 LSB above the ratio: h0 bin 1084 peak 21 ratio 1.723
 frame 1536 threshold_weak: write
 frame 1537 secondary_nh20: write
 frame 1538 threshold_default: write
 frame 1539 threshold_max: write
-frame 1540 threshold_zero: write
+frame 1540 threshold_low: write
 frame 1541 twiddle_garbage: write
 frame 1542 code_garbage: write
 frame 1543 secondary_garbage: write
@@ -27,3 +34,8 @@
 frame 1550 other_node: ignored
 frame 1551 header_only: malformed
 frame 1552 code_address: malformed
+frame 1553 threshold_zero: write
+frame 1554 threshold_minus_one: write
+frame 1555 threshold_most_negative: write
+frame 1556 threshold_ratio: write
+frame 1557 threshold_above_ratio: write
--- a/tests/cases/frames.hex
+++ b/tests/cases/frames.hex
@@ -1539,7 +1539,7 @@
 080000000000072b2000010041
 08000000000003000000000041
 0800000000001fffff00000041
-08000000000000000000000041
+08000000000000000100000041
 08000000001234567800050141
 0c0123456789abcdef00070241
 080000000000072b3000010041
@@ -1552,3 +1552,8 @@
 08000000001234567800050140
 02000000000000000000000141
 0c0123456789abcdef03000241
+08000000000000000000000041
+0800000000003fffff00000041
+08000000000020000000000041
+08000000000001b93500000041
+08000000000001b93600000041
--- a/tests/cases/searches.hex
+++ b/tests/cases/searches.hex
@@ -159,3 +159,143 @@
 0000000000000000
 0000000000000000
 0000000000000000
+0000000000000001
+3040060000000000
+3400000001ff7fe5
+380000000027fffe
+38021e000541b935
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000001
+3040060000000000
+3400000001ff7fe5
+380000000027fffe
+3c021e000541b935
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000001
+3040060000000000
+3400000001ff7fe5
+380000000027fffe
+38021e000541b935
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000001
+3040060000000000
+3400000001ff7fe5
+380000000027fffe
+38021e000541b935
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000001
+3040060000000000
+3400000001ff7fe5
+380000000027fffe
+38021e000541b935
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000001
+3040060000000000
+3400000001ff7fe5
+380000000027fffe
+3c021e000541b935
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000001
+3040060000000000
+3400000001ff7fe5
+380000000027fffe
+38021e000541b935
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
--- a/tb/acq_engine_tb.sv
+++ b/tb/acq_engine_tb.sv
@@ -4,7 +4,7 @@
 
   // case files and their layout
   localparam int STREAM_WORDS = 4096;
-  localparam int FRAME_COUNT = 1553;
+  localparam int FRAME_COUNT = 1558;
   localparam int FRAME_TWIDDLE = 0;
   localparam int FRAME_CODE = 512;
   localparam int FRAME_CODE_FULLSCALE = 1024;
@@ -12,7 +12,7 @@
   localparam int FRAME_SECONDARY_NH20 = 1537;
   localparam int FRAME_THRESHOLD_DEFAULT = 1538;
   localparam int FRAME_THRESHOLD_MAX = 1539;
-  localparam int FRAME_THRESHOLD_ZERO = 1540;
+  localparam int FRAME_THRESHOLD_LOW = 1540;
   localparam int FRAME_TWIDDLE_GARBAGE = 1541;
   localparam int FRAME_CODE_GARBAGE = 1542;
   localparam int FRAME_SECONDARY_GARBAGE = 1543;
@@ -22,8 +22,13 @@
   localparam int FRAME_OTHER_NODE = 1550;
   localparam int FRAME_HEADER_ONLY = 1551;
   localparam int FRAME_CODE_ADDRESS = 1552;
+  localparam int FRAME_THRESHOLD_ZERO = 1553;
+  localparam int FRAME_THRESHOLD_MINUS_ONE = 1554;
+  localparam int FRAME_THRESHOLD_MOST_NEGATIVE = 1555;
+  localparam int FRAME_THRESHOLD_RATIO = 1556;
+  localparam int FRAME_THRESHOLD_ABOVE_RATIO = 1557;
   localparam int SEARCH_LINES = 20;
-  localparam int SEARCH_COUNT = 8;
+  localparam int SEARCH_COUNT = 15;
   localparam int COMMAND_COUNT = 32;
 
   localparam int SEARCH_WEAK_ONE = 0;
@@ -34,6 +39,8 @@
   localparam int SEARCH_WEAK2 = 5;
   localparam int SEARCH_ROTATED = 6;
   localparam int SEARCH_UPPER = 7;
+  localparam int SEARCH_THRESHOLD_FIRST = 8;
+  localparam int THRESHOLD_CASES = 7;
 
   // signal truth used to judge detection
   localparam int WEAK_BIN = 618;
@@ -1021,14 +1028,14 @@
     ring_send(FRAME_TWIDDLE_GARBAGE);
     ring_send(FRAME_CODE_GARBAGE);
     ring_send(FRAME_SECONDARY_GARBAGE);
-    ring_send(FRAME_THRESHOLD_ZERO);
+    ring_send(FRAME_THRESHOLD_LOW);
     exp_main_dropped = 3;
     for (int f = FRAME_MALFORMED_FIRST; f <= FRAME_MALFORMED_LAST; f++) ring_send(f);
     ring_send(FRAME_OTHER_NODE);
     ring_send(FRAME_HEADER_ONLY);
     ring_send(FRAME_CODE_ADDRESS);
     ring_malformed = 8;
-    ring_send(FRAME_THRESHOLD_ZERO);
+    ring_send(FRAME_THRESHOLD_LOW);
     ring_wait_idle();
     ring_transfer_seen();
     status();
@@ -1344,6 +1351,40 @@
     expect_detection(2, UPPER_BIN, 1'b1);
   endtask
 
+  // one nonzero peak searched at each boundary setting, in the order of the generated searches
+  task automatic run_threshold();
+    int settings [THRESHOLD_CASES];
+    logic [21:0] threshold;
+    logic [63:0] expected_word;
+    settings = '{FRAME_THRESHOLD_ZERO, FRAME_THRESHOLD_LOW, FRAME_THRESHOLD_MINUS_ONE,
+                 FRAME_THRESHOLD_MOST_NEGATIVE, FRAME_THRESHOLD_DEFAULT, FRAME_THRESHOLD_RATIO,
+                 FRAME_THRESHOLD_ABOVE_RATIO};
+    start(16.0, 5.0e6);
+    fe_release();
+    load_tables(FRAME_CODE);
+    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
+    ring_wait_idle();
+    capture_snapshot();
+    wait_responses();
+
+    for (int n = 0; n < THRESHOLD_CASES; n++) begin
+      threshold = frames[settings[n]][53:32];
+      expected_word = searches[(SEARCH_THRESHOLD_FIRST + n) * SEARCH_LINES + 4];
+      ring_send(settings[n]);
+      ring_wait_idle();
+      search(SEARCH_THRESHOLD_FIRST + n);
+      wait_responses();
+      if (detections.size() != n + 1) begin
+        fail($sformatf("threshold %h: no result", threshold));
+        break;
+      end
+      if (detections[n] != int'(expected_word[58]))
+        fail($sformatf("threshold %h: detected %0d, model %0d", threshold, detections[n], expected_word[58]));
+      else
+        $display("threshold %h: detected %0d, model %0d", threshold, detections[n], expected_word[58]);
+    end
+  endtask
+
   // bit 20 of the word number is first 1 at word 2^20, about 268 ms of samples at 16 ns
   localparam int LONG_WORD = 1 << 20;
 
@@ -1384,6 +1425,14 @@
 
   localparam logic [103:0] UNREAD = {13{8'ha5}};
 
+  // the cases are read from the tree that holds this file, so that a patched copy of the bench
+  // reads its own; the path is cut before "tb/acq_engine_tb.sv"
+  function automatic string case_file(input string name);
+    string path;
+    path = `__FILE__;
+    return {path.substr(0, path.len() - 20), "tests/cases/", name};
+  endfunction
+
   initial begin
     // a file that is missing or short leaves the last entry at its fill pattern
     stream_weak[STREAM_WORDS - 1] = UNREAD[63:0];
@@ -1393,13 +1442,13 @@
     frames[FRAME_COUNT - 1] = UNREAD;
     searches[SEARCH_LINES * SEARCH_COUNT - 1] = UNREAD[63:0];
     commands[2 * COMMAND_COUNT - 1] = UNREAD[63:0];
-    $readmemh("tests/cases/stream_weak.hex", stream_weak);
-    $readmemh("tests/cases/stream_strong.hex", stream_strong);
-    $readmemh("tests/cases/stream_weak2.hex", stream_weak2);
-    $readmemh("tests/cases/stream_weak3.hex", stream_weak3);
-    $readmemh("tests/cases/frames.hex", frames);
-    $readmemh("tests/cases/searches.hex", searches);
-    $readmemh("tests/cases/commands.hex", commands);
+    $readmemh(case_file("stream_weak.hex"), stream_weak);
+    $readmemh(case_file("stream_strong.hex"), stream_strong);
+    $readmemh(case_file("stream_weak2.hex"), stream_weak2);
+    $readmemh(case_file("stream_weak3.hex"), stream_weak3);
+    $readmemh(case_file("frames.hex"), frames);
+    $readmemh(case_file("searches.hex"), searches);
+    $readmemh(case_file("commands.hex"), commands);
     if (frames[FRAME_COUNT - 1] === UNREAD || stream_weak[STREAM_WORDS - 1] === UNREAD[63:0]
         || stream_strong[STREAM_WORDS - 1] === UNREAD[63:0] || stream_weak2[STREAM_WORDS - 1] === UNREAD[63:0]
         || stream_weak3[STREAM_WORDS - 1] === UNREAD[63:0]
@@ -1423,6 +1472,7 @@
       "commands": run_commands();
       "weak": run_weak();
       "test_mode": run_test_mode();
+      "threshold": run_threshold();
       "long_capture": run_long_capture();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
