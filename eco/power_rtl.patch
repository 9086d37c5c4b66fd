diff -ru a/rtl/fpf_classifier.v b/rtl/fpf_classifier.v
--- a/rtl/fpf_classifier.v	2026-12-26 21:50:56.010669179 +0000
+++ b/rtl/fpf_classifier.v	2026-12-26 21:51:15.624176970 +0000
@@ -2,12 +2,12 @@
 // class. For the grazing test each of |n.P|, |n|^2 and |P|^2 is cut to 16 bits with its
 // shift kept, so that every product stays within 16 x 16 (taken as two 16 x 8 halves) and
 // the shifts are settled in one exact compare at the end. The |P|^2 side starts from the
-// centre point two cycles ahead of the normal, and TAU * N^2 comes from a table that
-// follows cfg_tau.
+// centre point two cycles ahead of the normal, and TAU * N^2 comes from the register
+// port's table.
 module fpf_classifier (
   input clk,
   input [15:0] cfg_cos2,
-  input [15:0] cfg_tau,
+  input [206:0] cfg_tau_table,
   input [47:0] point,
   input [47:0] normal,
   input [17:0] trace,
@@ -31,20 +31,13 @@
   integer i;
 
   // TAU * N^2 for N = 1 to 9
-  // The table follows cfg_tau a cycle late, which is harmless because the configuration
-  // is taken long before the first pixel of a frame.
   wire [22:0] tau_table [0:15];
 
   genvar entry;
   generate
     for (entry = 0; entry < 16; entry = entry + 1) begin : table_entry
       if (entry >= 1 && entry <= 9) begin : used
-        reg [22:0] value;
-
-        always @(posedge clk)
-          value <= cfg_tau * (entry * entry);
-
-        assign tau_table[entry] = value;
+        assign tau_table[entry] = cfg_tau_table[23 * (entry - 1) +: 23];
       end else begin : unused
         assign tau_table[entry] = 23'd0;
       end
diff -ru a/rtl/fpf_lane.v b/rtl/fpf_lane.v
--- a/rtl/fpf_lane.v	2026-12-26 21:50:56.011209140 +0000
+++ b/rtl/fpf_lane.v	2026-12-26 21:51:15.469291678 +0000
@@ -7,7 +7,7 @@
   input [143:0] in_depth,
   input [431:0] in_point,
   input [15:0] cfg_cos2,
-  input [15:0] cfg_tau,
+  input [206:0] cfg_tau_table,
   input [3:0] cfg_min_support,
   output out_valid,
   output [15:0] out_depth,
@@ -121,7 +121,7 @@
   fpf_classifier u_classifier (
     .clk(clk),
     .cfg_cos2(cfg_cos2),
-    .cfg_tau(cfg_tau),
+    .cfg_tau_table(cfg_tau_table),
     .point(point_pipe[POINT_DELAY]),
     .normal(normal),
     .trace(trace),
diff -ru a/rtl/fpf_regs.v b/rtl/fpf_regs.v
--- a/rtl/fpf_regs.v	2026-12-26 21:50:56.011712672 +0000
+++ b/rtl/fpf_regs.v	2026-12-26 22:05:07.948029132 +0000
@@ -26,7 +26,7 @@
     output [10:0] cfg_width,
     output [9:0]  cfg_height,
     output [15:0] cfg_cos2,
-    output [15:0] cfg_tau,
+    output [206:0] cfg_tau_table,
     output [3:0]  cfg_min_support,
     output        grid_valid,
     output [5:0]  grid_gx,
@@ -497,11 +497,45 @@
         end
     end
 
+    // Residual thresholds, TAU x N^2 for N = 1 to 9, for every lane
+    // The table loads with config_tau on the snapshot's clock, so it changes
+    // only where the configuration does and draws no clock power in a frame.
+    genvar entry;
+    generate
+        for (entry = 1; entry <= 9; entry = entry + 1) begin : tau_entry
+            reg [22:0] value;
+
+            always @(posedge config_clk) begin
+                if (core_reset)
+                    value <= TAU_RESET * (entry * entry);
+                else
+                    value <= snap_hold[52:37] * (entry * entry);
+            end
+
+            assign cfg_tau_table[23 * (entry - 1) +: 23] = value;
+
+            // A table reloaded from config_tau at every clock edge would
+            // hold config_tau x N^2 whenever a lane reads it. The check is
+            // armed by the first core reset, since no register holds a
+            // defined value before it.
+            reg check_armed = 1'b0;
+
+            always @(posedge config_clk) begin
+                if (core_reset)
+                    check_armed <= 1'b1;
+            end
+
+            always @(posedge clk) begin
+                if (check_armed)
+                    assert (value == config_tau * (entry * entry));
+            end
+        end
+    endgenerate
+
     assign snap_done = snap_done_q;
     assign cfg_width = config_width;
     assign cfg_height = config_height;
     assign cfg_cos2 = config_cos2;
-    assign cfg_tau = config_tau;
     assign cfg_min_support = config_min_support;
 
     // grid word out
diff -ru a/rtl/teesta_fpf.v b/rtl/teesta_fpf.v
--- a/rtl/teesta_fpf.v	2026-12-26 21:50:56.011110665 +0000
+++ b/rtl/teesta_fpf.v	2026-12-26 21:51:08.890813885 +0000
@@ -234,7 +234,7 @@
     wire [10:0] cfg_width;
     wire [9:0] cfg_height;
     wire [15:0] cfg_cos2;
-    wire [15:0] cfg_tau;
+    wire [206:0] cfg_tau_table;
     wire [3:0] cfg_min_support;
     wire [5:0] grid_gx;
     wire [4:0] grid_gy;
@@ -268,7 +268,7 @@
         .cfg_width       (cfg_width),
         .cfg_height      (cfg_height),
         .cfg_cos2        (cfg_cos2),
-        .cfg_tau         (cfg_tau),
+        .cfg_tau_table   (cfg_tau_table),
         .cfg_min_support (cfg_min_support),
         .grid_valid      (grid_valid),
         .grid_gx         (grid_gx),
@@ -417,7 +417,7 @@
                 .in_depth        (lane_depth[144 * l +: 144]),
                 .in_point        (lane_point[432 * l +: 432]),
                 .cfg_cos2        (cfg_cos2),
-                .cfg_tau         (cfg_tau),
+                .cfg_tau_table   (cfg_tau_table),
                 .cfg_min_support (cfg_min_support),
                 .out_valid       (lane_out_valid[l]),
                 .out_depth       (lane_out_depth[16 * l +: 16]),
