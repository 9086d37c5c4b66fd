diff -ru a/rtl/fpf_classifier.v c/rtl/fpf_classifier.v
--- a/rtl/fpf_classifier.v	2026-12-26 21:50:56.010669179 +0000
+++ c/rtl/fpf_classifier.v	2026-12-26 22:43:26.482108750 +0000
@@ -3,11 +3,13 @@
 // shift kept, so that every product stays within 16 x 16 (taken as two 16 x 8 halves) and
 // the shifts are settled in one exact compare at the end. The |P|^2 side starts from the
 // centre point two cycles ahead of the normal, and TAU * N^2 comes from a table that
-// follows cfg_tau.
+// copies cfg_tau whenever the configuration changes.
 module fpf_classifier (
   input clk,
   input [15:0] cfg_cos2,
   input [15:0] cfg_tau,
+  input tau_load,
+  input test_enable,
   input [47:0] point,
   input [47:0] normal,
   input [17:0] trace,
@@ -31,9 +33,17 @@
   integer i;
 
   // TAU * N^2 for N = 1 to 9
-  // The table follows cfg_tau a cycle late, which is harmless because the configuration
-  // is taken long before the first pixel of a frame.
+  // The table loads at the lane's first clock edge after a configuration
+  // change, which is the first edge at which it is read for a new value.
   wire [22:0] tau_table [0:15];
+  wire table_clk;
+
+  fpf_clock_gate u_table_gate (
+    .clk(clk),
+    .enable(tau_load),
+    .test_enable(test_enable),
+    .gclk(table_clk)
+  );
 
   genvar entry;
   generate
@@ -41,10 +51,25 @@
       if (entry >= 1 && entry <= 9) begin : used
         reg [22:0] value;
 
-        always @(posedge clk)
+        always @(posedge table_clk)
           value <= cfg_tau * (entry * entry);
 
         assign tau_table[entry] = value;
+
+        // A table reloaded at every edge would hold cfg_tau x N^2 at each
+        // edge without a pending load. The check is armed by the first load,
+        // since no register holds a defined value before it.
+        reg check_armed = 1'b0;
+
+        always @(posedge clk) begin
+          if (tau_load)
+            check_armed <= 1'b1;
+        end
+
+        always @(posedge clk) begin
+          if (check_armed && !tau_load)
+            assert (value == cfg_tau * (entry * entry));
+        end
       end else begin : unused
         assign tau_table[entry] = 23'd0;
       end
diff -ru a/rtl/fpf_lane.v c/rtl/fpf_lane.v
--- a/rtl/fpf_lane.v	2026-12-26 21:50:56.011209140 +0000
+++ c/rtl/fpf_lane.v	2026-12-26 22:43:26.481915218 +0000
@@ -8,6 +8,8 @@
   input [431:0] in_point,
   input [15:0] cfg_cos2,
   input [15:0] cfg_tau,
+  input tau_load,
+  input test_enable,
   input [3:0] cfg_min_support,
   output out_valid,
   output [15:0] out_depth,
@@ -122,6 +124,8 @@
     .clk(clk),
     .cfg_cos2(cfg_cos2),
     .cfg_tau(cfg_tau),
+    .tau_load(tau_load),
+    .test_enable(test_enable),
     .point(point_pipe[POINT_DELAY]),
     .normal(normal),
     .trace(trace),
diff -ru a/rtl/fpf_regs.v c/rtl/fpf_regs.v
--- a/rtl/fpf_regs.v	2026-12-26 21:50:56.011712672 +0000
+++ c/rtl/fpf_regs.v	2026-12-26 22:43:26.481330754 +0000
@@ -23,6 +23,7 @@
     input         test_enable,
     input         snap_req,
     output        snap_done,
+    output        cfg_load,
     output [10:0] cfg_width,
     output [9:0]  cfg_height,
     output [15:0] cfg_cos2,
@@ -473,10 +474,11 @@
 
     // configuration copy
     wire config_clk;
+    wire config_load = snap_capture | core_reset;
 
     fpf_clock_gate u_config_gate (
         .clk         (clk),
-        .enable      (snap_capture | core_reset),
+        .enable      (config_load),
         .test_enable (test_enable),
         .gclk        (config_clk)
     );
@@ -498,6 +500,7 @@
     end
 
     assign snap_done = snap_done_q;
+    assign cfg_load = config_load;
     assign cfg_width = config_width;
     assign cfg_height = config_height;
     assign cfg_cos2 = config_cos2;
diff -ru a/rtl/teesta_fpf.v c/rtl/teesta_fpf.v
--- a/rtl/teesta_fpf.v	2026-12-26 21:50:56.011110665 +0000
+++ c/rtl/teesta_fpf.v	2026-12-26 23:38:57.755881583 +0000
@@ -231,6 +231,7 @@
     // Register port
     wire snap_req;
     wire snap_done;
+    wire cfg_load;
     wire [10:0] cfg_width;
     wire [9:0] cfg_height;
     wire [15:0] cfg_cos2;
@@ -265,6 +266,7 @@
         .test_enable     (scan_en),
         .snap_req        (snap_req),
         .snap_done       (snap_done),
+        .cfg_load        (cfg_load),
         .cfg_width       (cfg_width),
         .cfg_height      (cfg_height),
         .cfg_cos2        (cfg_cos2),
@@ -389,6 +391,21 @@
         .busy                 (line_busy)
     );
 
+    // Threshold table reloads, one request a lane
+    // A lane's table copies cfg_tau at the lane's first clock edge after the
+    // configuration changes, which comes late when the lane is idle. A
+    // request set at an edge where the lane also runs waits for the next.
+    reg [LANES-1:0] tau_load;
+
+    always @(posedge clk) begin
+        for (i = 0; i < LANES; i = i + 1) begin
+            if (cfg_load)
+                tau_load[i] <= 1'b1;
+            else if (lane_enable[i])
+                tau_load[i] <= 1'b0;
+        end
+    end
+
     // Back-projection and lanes
     wire [LANES*16-1:0] lane_out_depth;
     wire [LANES*2-1:0] lane_out_class;
@@ -418,6 +435,8 @@
                 .in_point        (lane_point[432 * l +: 432]),
                 .cfg_cos2        (cfg_cos2),
                 .cfg_tau         (cfg_tau),
+                .tau_load        (tau_load[l]),
+                .test_enable     (scan_en),
                 .cfg_min_support (cfg_min_support),
                 .out_valid       (lane_out_valid[l]),
                 .out_depth       (lane_out_depth[16 * l +: 16]),
