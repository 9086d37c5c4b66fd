--- a/rtl/fpf_input.v
+++ b/rtl/fpf_input.v
@@ -14,6 +14,7 @@
     input                     s_axis_tlast,
     input                     beat_accept,
     output                    port_ready,
+    output                    port_ready_early,
     output                    sof_allowed,
 
     input  [10:0]             cfg_width,
@@ -500,6 +501,7 @@
     endgenerate
 
     assign port_ready = port_ready_q;
+    assign port_ready_early = port_ready_next;
     assign sof_allowed = sof_allowed_q;
     assign snap_req = snap_req_q;
 
--- a/rtl/teesta_fpf.v
+++ b/rtl/teesta_fpf.v
@@ -104,6 +104,8 @@
     wire output_busy;
     wire grid_valid;
     wire port_ready;
+    wire port_ready_early;
+    wire head_valid;
     wire sof_allowed;
     wire ev_frame_start;
     wire frame_done;
@@ -120,12 +122,13 @@
     reg frame_active;
     reg [5:0] lane_in_flight [0:LANES-1];
 
-    wire front_activity = s_axis_tvalid || input_busy || grid_valid;
+    wire front_activity = s_axis_tvalid || head_valid || input_busy || grid_valid;
+    wire front_enable_next = reset_active || front_activity || (front_tail != 3'd0);
     wire line_activity = input_frame_busy || line_busy;
     wire output_activity = frame_active || output_busy;
 
     always @(posedge clk) begin
-        front_enable <= reset_active || front_activity || (front_tail != 3'd0);
+        front_enable <= front_enable_next;
         line_enable <= reset_active || line_activity;
         output_enable <= reset_active || output_activity;
 
@@ -191,15 +194,40 @@
         .gclk        (output_clk)
     );
 
+    // Input beat register
+    // The input stage takes the held beat under the conditions that 1.0
+    // applied at the port.
+    wire [63:0] head_data;
+    wire head_user;
+    wire head_last;
+    wire head_take = !core_reset && !reset_input && front_enable && port_ready &&
+                     (!head_user || sof_allowed);
+
+    fpf_input_buffer u_input_buffer (
+        .clk           (front_clk),
+        .reset         (reset_input),
+        .port_reset    (core_reset),
+        .open_next     (front_enable_next),
+        .take_hint     (port_ready_early),
+        .s_axis_tdata  (s_axis_tdata),
+        .s_axis_tvalid (s_axis_tvalid),
+        .s_axis_tready (s_axis_tready),
+        .s_axis_tuser  (s_axis_tuser),
+        .s_axis_tlast  (s_axis_tlast),
+        .head_valid    (head_valid),
+        .head_data     (head_data),
+        .head_user     (head_user),
+        .head_last     (head_last),
+        .take          (head_take)
+    );
+
+    wire beat_accept = head_valid && head_take;
+
     // Stream ports
     wire output_valid;
 
-    assign s_axis_tready = !core_reset && !reset_input && front_enable && port_ready &&
-                           (!s_axis_tuser || sof_allowed);
     assign m_axis_tvalid = output_valid && !core_reset && !reset_output;
 
-    wire beat_accept = s_axis_tvalid && s_axis_tready;
-
     // Register port
     wire snap_req;
     wire snap_done;
@@ -276,12 +304,13 @@
     fpf_input #(.LANES(LANES)) u_input (
         .clk                  (front_clk),
         .reset                (reset_input),
-        .s_axis_tdata         (s_axis_tdata),
-        .s_axis_tvalid        (s_axis_tvalid),
-        .s_axis_tuser         (s_axis_tuser),
-        .s_axis_tlast         (s_axis_tlast),
+        .s_axis_tdata         (head_data),
+        .s_axis_tvalid        (head_valid),
+        .s_axis_tuser         (head_user),
+        .s_axis_tlast         (head_last),
         .beat_accept          (beat_accept),
         .port_ready           (port_ready),
+        .port_ready_early     (port_ready_early),
         .sof_allowed          (sof_allowed),
         .cfg_width            (cfg_width),
         .cfg_height           (cfg_height),
