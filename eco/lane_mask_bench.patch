diff -u a/tb/edt_tile_tb.sv b/tb/edt_tile_tb.sv
--- a/tb/edt_tile_tb.sv
+++ b/tb/edt_tile_tb.sv
@@ -92,6 +92,7 @@
 
   string test_name;
   string case_folder;
+  string change_folders [2] = '{"lane_mask", "class_three"};
   bit    finished = 1'b0;
 
   // Stop on the first error. $finish takes effect at the end of the time
@@ -146,6 +147,13 @@
     ->core_tick;
   end
 
+  // time of the last core edge, for the ring phase of a timed write
+  realtime core_edge_ns = 0.0;
+
+  always @(posedge clk) begin
+    core_edge_ns = $realtime;
+  end
+
   // Ring cycle of the core synchroniser's release: the second core edge that
   // samples rst_n high. The ring copy of the core reset is timed from it.
   int core_high_edges = 0;
@@ -252,6 +260,8 @@
   bit checking = 1'b0;
   int expected_next = 0;
   int worst_latency = -1;
+  int row_close_limit = 0;
+  int worst_row_close = -1;
   int last_word_cycle = -1;
   int wildcard_column = -1;
   int events_seen = 0;
@@ -277,6 +287,7 @@
   task automatic match_output(input int kind, input logic [31:0] data);
     logic [63:0] entry;
     int latency;
+    int delay;
     while (!finished) begin
       if (expected_next >= expected_count) begin
         fail($sformatf("unexpected %s after the last expected word", describe(kind, data)));
@@ -331,6 +342,19 @@
             worst_latency = latency;
           end
         end
+
+        // An end-of-row word marked so is held to the row-close bound,
+        // counted from the beat that ended the row below at the lanes.
+        if (entry[56] && kind == 2) begin
+          delay = cycle - beat_cycle[int'(entry[55:32])];
+          if (delay > worst_row_close) begin
+            worst_row_close = delay;
+          end
+          if (delay > row_close_limit) begin
+            fail($sformatf("%s came %0d cycles after the beat that ended the next row, at most %0d allowed", describe(kind, data), delay, row_close_limit));
+            return;
+          end
+        end
         expected_next = expected_next + 1;
         words_seen = words_seen + 1;
         if (kind == 1) begin
@@ -723,13 +747,16 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    // Cases that the class-three change alters, and its own, stand in tests/cases/class_three.
-    case_folder = {"tests/cases/class_three/", test_name, "/"};
-    file = $fopen({case_folder, "script.txt"}, "r");
-    if (file == 0) begin
-      case_folder = {"tests/cases/", test_name, "/"};
-    end else begin
-      $fclose(file);
+    // Take each case from the latest change that alters it: the lane mask,
+    // then the class-three change, else the frozen design's folder.
+    case_folder = {"tests/cases/", test_name, "/"};
+    for (int i = 0; i < 2; i++) begin
+      file = $fopen({"tests/cases/", change_folders[i], "/", test_name, "/script.txt"}, "r");
+      if (file != 0) begin
+        $fclose(file);
+        case_folder = {"tests/cases/", change_folders[i], "/", test_name, "/"};
+        break;
+      end
     end
     $display("test %s: reading %s", test_name, case_folder);
     $readmemh({case_folder, "beats.hex"}, beat_file);
@@ -815,6 +842,33 @@
         drain(int'(argument[0]), int'(argument[1]));
         classed_new = '0;
         $display("[%0d] drained: %0d words checked", cycle, words_seen);
+      end else if (command == "sync") begin
+        // Wait for an empty ring, then stretch one ring period so that the
+        // next ring edge falls 10 ns after a core edge. Every later ring edge
+        // then lies 2, 6 or 10 ns after a core edge, at least 2 ns from the
+        // nearest one, and the beats, idles and raw words that follow keep a
+        // fixed timing against both clocks, so a write takes effect at an edge
+        // that the case can name.
+        real phase_ns;
+        if (noise_on) begin
+          fail("sync with ring noise on");
+        end
+        wait_accesses();
+        while (!ring_idle_now()) begin
+          @(ring_tick);
+        end
+        @(ring_tick);
+        phase_ns = $realtime - core_edge_ns;
+        ring_shift_ns = 18.0 - phase_ns;
+        if (ring_shift_ns >= 12.0) begin
+          ring_shift_ns = ring_shift_ns - 12.0;
+        end
+        @(ring_tick);
+        phase_ns = $realtime - core_edge_ns;
+        if (phase_ns < 9.999 || phase_ns > 10.001) begin
+          fail($sformatf("sync ended %0.3f ns after a core edge, not 10 ns", phase_ns));
+        end
+        $display("[%0d] synchronised at ring cycle %0d, %0.3f ns after a core edge", cycle, ring_cycle, phase_ns);
       end else if (command == "phase") begin
         ring_shift_ns = real'(argument[0]) / 1000.0;
         wait_ring(2);
@@ -925,6 +979,13 @@
         real rate;
         rate = 8.0 * real'(beats_driven) / real'(last_beat_cycle - first_beat_cycle + 1);
         $display("FIGURE pixels_per_cycle %0.3f", rate);
+      end else if (command == "row_close") begin
+        row_close_limit = int'(argument[0]);
+      end else if (command == "figure_row_close") begin
+        if (worst_row_close < 0) begin
+          fail("no end-of-row word was held to the row-close bound");
+        end
+        $display("[%0d] end-of-row words: worst %0d cycles after the beat that ended the next row, at most %0d allowed", cycle, worst_row_close, row_close_limit);
       end else if (command == "figure_latency") begin
         if (worst_latency < 0) begin
           fail("no latency was measured");
