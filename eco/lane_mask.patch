diff -u a/rtl/edt_lane.sv b/rtl/edt_lane.sv
--- a/rtl/edt_lane.sv
+++ b/rtl/edt_lane.sv
@@ -149,6 +149,7 @@
   logic [PAIRS-1:0]    pair_valid;
   logic [PAIRS-1:0]    pair_right;
   logic [SUM_BITS-1:0] pair_sum [PAIRS];
+  logic                lane_mask;
 
   window_maximum u_maximum (
     .clk(pipeline_clk),
@@ -157,6 +158,7 @@
     .window_middle(window_middle),
     .window_bottom(window_bottom),
     .centre_mask(centre_mask),
+    .lane_mask(lane_mask),
     .pair_valid(pair_valid),
     .pair_right(pair_right),
     .pair_sum(pair_sum)
@@ -277,6 +279,7 @@
     .pixel_threshold(pixel_threshold),
     .class2_threshold(class2_threshold),
     .class3_threshold(class3_threshold),
+    .lane_mask(lane_mask),
     .found_count(written_count),
     .dropped_count(dropped_count),
     .framing_error(framing_error),
diff -u a/rtl/edt_pkg.sv b/rtl/edt_pkg.sv
--- a/rtl/edt_pkg.sv
+++ b/rtl/edt_pkg.sv
@@ -56,6 +56,7 @@
   localparam logic [8:0] LANE_PIXEL_THRESHOLD = 9'h100;
   localparam logic [8:0] LANE_CLASS2_THRESHOLD = 9'h101;
   localparam logic [8:0] LANE_CLASS3_THRESHOLD = 9'h102;
+  localparam int LANE_MASK_BIT = 15;  // bit of LANE_PIXEL_THRESHOLD
   localparam logic [8:0] LANE_CANDIDATES_FOUND = 9'h110;
   localparam logic [8:0] LANE_CANDIDATES_DROPPED = 9'h111;
   localparam logic [8:0] LANE_FRAMING_ERRORS = 9'h112;
diff -u a/rtl/lane_registers.sv b/rtl/lane_registers.sv
--- a/rtl/lane_registers.sv
+++ b/rtl/lane_registers.sv
@@ -15,6 +15,7 @@
   output logic [PIXEL_BITS-1:0]            pixel_threshold,
   output logic [SUM_BITS-1:0]              class2_threshold,
   output logic [SUM_BITS-1:0]              class3_threshold,
+  output logic                             lane_mask,
   input  logic [2:0]                       found_count,
   input  logic [2:0]                       dropped_count,
   input  logic                             framing_error,
@@ -91,6 +92,13 @@
   logic                  class3_threshold_clk;
 
   assign pixel_threshold_data = rst_n ? core_write_data[PIXEL_BITS-1:0] : '0;
+
+  // The lane mask is a free bit of the pixel threshold's register, behind
+  // the same write clock gate, and reset to 0 (unmasked).
+  logic lane_mask_data;
+
+  assign lane_mask_data = rst_n & core_write_data[LANE_MASK_BIT];
+
   assign class2_threshold_data = rst_n ? core_write_data : '1;
   assign class3_threshold_data = rst_n ? core_write_data : '1;
 
@@ -117,6 +125,7 @@
 
   always_ff @(posedge pixel_threshold_clk) begin
     pixel_threshold <= pixel_threshold_data;
+    lane_mask <= lane_mask_data;
   end
 
   always_ff @(posedge class2_threshold_clk) begin
@@ -156,7 +165,7 @@
       core_read_data = REGISTER_DATA_BITS'(gains[index]);
     end else begin
       case (core_address)
-        LANE_PIXEL_THRESHOLD: core_read_data = REGISTER_DATA_BITS'(pixel_threshold);
+        LANE_PIXEL_THRESHOLD: core_read_data = REGISTER_DATA_BITS'(pixel_threshold) | (REGISTER_DATA_BITS'(lane_mask) << LANE_MASK_BIT);
         LANE_CLASS2_THRESHOLD: core_read_data = class2_threshold;
         LANE_CLASS3_THRESHOLD: core_read_data = class3_threshold;
         LANE_CANDIDATES_FOUND: core_read_data = candidates_found;
diff -u a/rtl/window_maximum.sv b/rtl/window_maximum.sv
--- a/rtl/window_maximum.sv
+++ b/rtl/window_maximum.sv
@@ -9,6 +9,7 @@
   input  logic [PIXEL_BITS-1:0]    window_middle [BEAT_PIXELS+2],
   input  logic [PIXEL_BITS-1:0]    window_bottom [BEAT_PIXELS+2],
   input  logic [BEAT_PIXELS-1:0]   centre_mask,
+  input  logic                     lane_mask,
   output logic [BEAT_PIXELS/2-1:0] pair_valid,
   output logic [BEAT_PIXELS/2-1:0] pair_right,
   output logic [SUM_BITS-1:0]      pair_sum [BEAT_PIXELS/2]
@@ -72,13 +73,14 @@
     end
   end
 
-  // stage 8: pair flags and 3x3 sums
+  // stage 8: pair flags and 3x3 sums. The lane mask clears the flags, so
+  // that no candidate found while it is set is queued or counted.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pair_valid <= '0;
     end else begin
       for (int m = 0; m < PAIRS; m++) begin
-        pair_valid[m] <= maximum_flags[2*m] | maximum_flags[2*m+1];
+        pair_valid[m] <= !lane_mask & (maximum_flags[2*m] | maximum_flags[2*m+1]);
       end
     end
   end
