diff -ru a/rtl/fpf_classifier.v c/rtl/fpf_classifier.v
--- a/rtl/fpf_classifier.v
+++ c/rtl/fpf_classifier.v
@@ -8,6 +8,7 @@
   input clk,
   input [15:0] cfg_cos2,
   input [15:0] cfg_tau,
+  input cfg_flag_only,
   input tau_load,
   input test_enable,
   input [47:0] point,
@@ -294,7 +295,7 @@
       out_depth <= snap_depth_pipe[5];
       out_class <= 2'd1;
     end else begin
-      out_depth <= 16'd0;
+      out_depth <= cfg_flag_only ? depth_pipe[5] : 16'd0;
       out_class <= 2'd2;
     end
   end
diff -ru a/rtl/fpf_lane.v c/rtl/fpf_lane.v
--- a/rtl/fpf_lane.v
+++ c/rtl/fpf_lane.v
@@ -120,10 +120,15 @@
   end
 
   // Classifier
+  // MIN_SUPPORT 15 asks for flags alone: no cluster can reach it, and a
+  // flagged pixel keeps its depth.
+  wire flag_only = cfg_min_support == 4'd15;
+
   fpf_classifier u_classifier (
     .clk(clk),
     .cfg_cos2(cfg_cos2),
     .cfg_tau(cfg_tau),
+    .cfg_flag_only(flag_only),
     .tau_load(tau_load),
     .test_enable(test_enable),
     .point(point_pipe[POINT_DELAY]),
diff -ru a/rtl/fpf_regs.v c/rtl/fpf_regs.v
--- a/rtl/fpf_regs.v
+++ c/rtl/fpf_regs.v
@@ -43,6 +43,7 @@
 );
 
     localparam [31:0] ID_VALUE = 32'h5446_5046;
+    localparam [31:0] REVISION_VALUE = 32'h0000_0105;
 
     localparam [10:0] WIDTH_RESET = 11'd640;
     localparam [9:0]  HEIGHT_RESET = 10'd480;
@@ -60,6 +61,7 @@
     localparam [3:0] REG_LINE_ERRORS = 4'd6;
     localparam [3:0] REG_FRAME_ERRORS = 4'd7;
     localparam [3:0] REG_FRAME_COUNT = 4'd8;
+    localparam [3:0] REG_REVISION = 4'd9;
     localparam [3:0] REG_GRID_INDEX = 4'd12;
     localparam [3:0] REG_GRID_XY = 4'd13;
     localparam [3:0] REG_GRID_Z = 4'd14;
@@ -425,6 +427,7 @@
             REG_LINE_ERRORS: read_value = {long_lines, short_lines};
             REG_FRAME_ERRORS: read_value = {long_frames, short_frames};
             REG_FRAME_COUNT: read_value = {16'd0, frame_count};
+            REG_REVISION: read_value = REVISION_VALUE;
             REG_GRID_INDEX: read_value = {19'd0, grid_index_gy, 2'd0, grid_index_gx};
             REG_GRID_XY: read_value = {grid_ry, grid_rx};
             REG_GRID_Z: read_value = {16'd0, grid_rz};
