diff -u a/tb/edt_tile_tb.sv b/tb/edt_tile_tb.sv
--- a/tb/edt_tile_tb.sv
+++ b/tb/edt_tile_tb.sv
@@ -257,6 +257,10 @@
   int events_seen = 0;
   int words_seen = 0;
 
+  // Lanes in which an event has taken the new value of a threshold written
+  // in mid-frame; cleared at each drain
+  bit [3:0] classed_new = '0;
+
   function automatic string describe(input int kind, input logic [31:0] data);
     if (kind == 1) begin
       return $sformatf("event class %0d row %0d column %0d sum %0d", data[31:30], data[29:22], data[21:13], data[12:0]);
@@ -286,7 +290,7 @@
 
       // A dense row stands as one entry: any events of that row, in column order.
       if (int'(entry[63:60]) == 4) begin
-        if (kind == 1 && data[29:22] == entry[29:22] && (data[31:30] == 2'd1 || data[31:30] == 2'd2) && int'(data[21:13]) > wildcard_column) begin
+        if (kind == 1 && data[29:22] == entry[29:22] && data[31:30] != 2'd0 && int'(data[21:13]) > wildcard_column) begin
           wildcard_column = int'(data[21:13]);
           events_seen = events_seen + 1;
           words_seen = words_seen + 1;
@@ -297,6 +301,24 @@
         expected_next = expected_next + 1;
         continue;
       end
+      // An event classed while its lane's threshold changed takes the old
+      // class or the new one, and once a lane has shown the new class it
+      // never shows the old one again.
+      if (entry[56] && kind == 1 && int'(entry[63:60]) == 1 && data == {entry[55:54], entry[29:0]}) begin
+        if (!classed_new[entry[53:52]]) begin
+          $display("[%0d] lane %0d classes with the new threshold from %s", cycle, entry[53:52], describe(kind, data));
+        end
+        classed_new[entry[53:52]] = 1'b1;
+        last_word_cycle = cycle;
+        expected_next = expected_next + 1;
+        words_seen = words_seen + 1;
+        events_seen = events_seen + 1;
+        return;
+      end
+      if (entry[56] && kind == 1 && int'(entry[63:60]) == 1 && entry[31:0] == data && classed_new[entry[53:52]]) begin
+        fail($sformatf("%s took the old threshold after lane %0d had classed an event with the new one", describe(kind, data), entry[53:52]));
+        return;
+      end
       if (int'(entry[63:60]) == kind && entry[31:0] == data) begin
         if (entry[57] && cycle != last_word_cycle + 1) begin
           fail($sformatf("%s came %0d cycles after the word before it, not in the next cycle", describe(kind, data), cycle - last_word_cycle));
@@ -701,7 +723,14 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    case_folder = {"tests/cases/", test_name, "/"};
+    // Cases that the class-three change alters, and its own, stand in tests/cases/class_three.
+    case_folder = {"tests/cases/class_three/", test_name, "/"};
+    file = $fopen({case_folder, "script.txt"}, "r");
+    if (file == 0) begin
+      case_folder = {"tests/cases/", test_name, "/"};
+    end else begin
+      $fclose(file);
+    end
     $display("test %s: reading %s", test_name, case_folder);
     $readmemh({case_folder, "beats.hex"}, beat_file);
     $readmemh({case_folder, "expected.hex"}, expected);
@@ -784,6 +813,7 @@
         next_segment();
       end else if (command == "drain") begin
         drain(int'(argument[0]), int'(argument[1]));
+        classed_new = '0;
         $display("[%0d] drained: %0d words checked", cycle, words_seen);
       end else if (command == "phase") begin
         ring_shift_ns = real'(argument[0]) / 1000.0;
