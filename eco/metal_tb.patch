--- a/tb/teesta_fpf_tb.sv
+++ c/tb/teesta_fpf_tb.sv
@@ -41,10 +41,13 @@
   localparam logic [11:0] ADDR_LINE_ERRORS  = 12'h018;
   localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h01C;
   localparam logic [11:0] ADDR_FRAME_COUNT  = 12'h020;
+  localparam logic [11:0] ADDR_REVISION     = 12'h024;
   localparam logic [11:0] ADDR_GRID_INDEX   = 12'h030;
   localparam logic [11:0] ADDR_GRID_XY      = 12'h034;
   localparam logic [11:0] ADDR_GRID_Z       = 12'h038;
   localparam logic [31:0] ID_VALUE = 32'h54465046;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0105;
+  localparam logic [3:0] FLAG_ONLY = 4'd15;
   localparam logic [79:0] RESET_CONFIG = {16'd640, 16'd480, 16'd1976, 16'd64, 16'd2};
   localparam int RESET_LINE_BEATS = 160;
 
@@ -73,6 +76,7 @@
   localparam int MASTER_IDLE = 0;
   localparam int MASTER_ADDRESS = 1;
   localparam int MASTER_DATA = 2;
+  localparam int MASTER_CHAIN = 3;
 
   // Case runner
   localparam int RUN_START = 0;
@@ -423,6 +427,31 @@
   int first_skipped = 0;
   logic [31:0] first_grid_index = '0;
   bit grid_rewrites = 1'b0;
+  int core_parity;
+  int revision_first [0:2];
+
+  // Back-to-back reads, each address phase in the data phase of the one before
+  bit          request_chain = 1'b0;
+  logic [11:0] chain_address [0:2];
+  logic [31:0] chain_read [0:2];
+  bit          chain_error [0:2];
+  int          chain_on_bus;
+  int          chain_phase;
+  int          chain_waits;
+
+  // Flag only. In the late mode each frame's registers are written in the middle of the frame
+  // before, and with support_ones a MIN_SUPPORT of 15 is written as all ones.
+  bit late_config;
+  bit support_ones;
+  bit flag_rules;
+  bit direct_input;
+  int config_frame;
+  int config_line;
+  int late_writes;
+  int late_to_flag;
+  int late_from_flag;
+  int ones_writes;
+  int flag_samples [0:1][0:3];
 
   // Service and case runner
   int service_request;
@@ -591,6 +620,9 @@
 
     count_framing_errors();
     compare_status_file();
+    direct_input = in_count == out_count && status_mem[frame_count - 1] == 0;
+    for (int f = 0; f < frame_count; f++)
+      if (in_sof[f] != out_start[f]) direct_input = 1'b0;
     $display("[%0t] case %s: %0d beats in, %0d out, %0d frames", $realtime, name, in_count, out_count,
              frame_count);
   endtask
@@ -787,6 +819,31 @@
           end
         end
       end
+      MASTER_CHAIN: begin
+        if (ahb_hreadyout === 1'b1) begin
+          if (chain_phase >= 0) begin
+            chain_read[chain_phase] = ahb_hrdata;
+            chain_error[chain_phase] = ahb_hresp === 1'b1;
+          end
+          chain_phase = chain_on_bus;
+          if (chain_on_bus >= 0 && chain_on_bus < 2) begin
+            chain_on_bus++;
+            ahb_haddr <= chain_address[chain_on_bus];
+          end else if (chain_on_bus >= 0) begin
+            chain_on_bus = -1;
+            ahb_hsel <= 1'b0;
+            ahb_htrans <= 2'b00;
+          end
+          if (chain_phase < 0) begin
+            ahb_last_edge = $realtime;
+            progress++;
+            master_state = MASTER_IDLE;
+            ahb_answer = ahb_request;
+          end
+        end else begin
+          chain_waits++;
+        end
+      end
       default: ;
     endcase
 
@@ -794,12 +851,22 @@
     if (master_state == MASTER_IDLE && ahb_request != ahb_answer &&
         (request_mode == IN_RESET || (hresetn === 1'b1 && $realtime - fabric_release_time > hclk_period))) begin
       ahb_hsel <= 1'b1;
-      ahb_haddr <= request_address;
       ahb_htrans <= 2'b10;
-      ahb_hwrite <= request_write;
-      ahb_hsize <= request_size;
       master_cuts = fabric_resets;
-      master_state = MASTER_ADDRESS;
+      if (request_chain) begin
+        ahb_haddr <= chain_address[0];
+        ahb_hwrite <= 1'b0;
+        ahb_hsize <= 3'd2;
+        chain_on_bus = 0;
+        chain_phase = -1;
+        chain_waits = 0;
+        master_state = MASTER_CHAIN;
+      end else begin
+        ahb_haddr <= request_address;
+        ahb_hwrite <= request_write;
+        ahb_hsize <= request_size;
+        master_state = MASTER_ADDRESS;
+      end
     end
   endtask
 
@@ -826,6 +893,32 @@
     transfer(write, address, 32'h0, size, QUEUED, CHECK_ERROR, 32'h0);
   endtask
 
+  // A transfer of another size ends with ERROR in exactly two cycles, one of them a wait state
+  task automatic expect_size_error(input bit write, input logic [11:0] address, input logic [2:0] size);
+    expect_error(write, address, size);
+    if (answer_outcome == ERROR && master_waits != 1)
+      fail($sformatf("ERROR response to 0x%03h with size %0d takes %0d cycles, expected 2", address, size,
+                     master_waits + 1));
+  endtask
+
+  // Three reads with no idle cycle between them
+  task automatic back_to_back_reads(input logic [11:0] addresses [0:2], input logic [31:0] expected [0:2]);
+    wait (!ahb_lock);
+    ahb_lock = 1'b1;
+    for (int i = 0; i < 3; i++) chain_address[i] = addresses[i];
+    request_chain = 1'b1;
+    request_mode = QUEUED;
+    ahb_request++;
+    wait (ahb_answer == ahb_request);
+    request_chain = 1'b0;
+    ahb_lock = 1'b0;
+    if (chain_waits != 0) fail($sformatf("wait cycles in back-to-back reads: %0d, expected 0", chain_waits));
+    for (int i = 0; i < 3; i++)
+      if (chain_error[i] || chain_read[i] !== expected[i])
+        fail($sformatf("back-to-back read %0d of 0x%03h gives %08h with hresp %0b, expected %08h", i,
+                       addresses[i], chain_read[i], chain_error[i], expected[i]));
+  endtask
+
   // Grid load
 
   task automatic grid_word(input int gx, input int gy, input logic [47:0] ray, input bit set_index,
@@ -893,7 +986,14 @@
     // FRAME_SIZE goes last, so that a frame of the new size has every new threshold
     if (all || values[47:32] != old[47:32]) config_field(ADDR_COS2, {16'b0, values[47:32]});
     if (all || values[31:16] != old[31:16]) config_field(ADDR_TAU, {16'b0, values[31:16]});
-    if (all || values[15:0] != old[15:0]) config_field(ADDR_MIN_SUPPORT, {16'b0, values[15:0]});
+    if (all || values[15:0] != old[15:0]) begin
+      if (support_ones && values[3:0] == FLAG_ONLY) begin
+        config_field(ADDR_MIN_SUPPORT, 32'hFFFF_FFFF);
+        ones_writes++;
+      end else begin
+        config_field(ADDR_MIN_SUPPORT, {16'b0, values[15:0]});
+      end
+    end
     if (all || values[79:48] != old[79:48]) config_field(ADDR_FRAME_SIZE, frame_size_word(values));
     if (fabric_resets != cuts) begin
       reg_config_valid = 1'b0;
@@ -901,6 +1001,8 @@
     end
     reg_config = values;
     reg_config_valid = 1'b1;
+    config_frame = fm_frame;
+    config_line = fm_open ? fm_line : -1;
 
     expect_read(ADDR_FRAME_SIZE, clamp_frame_size(frame_size_word(values)));
     expect_read(ADDR_COS2, {16'b0, values[47:32]});
@@ -1080,7 +1182,8 @@
       end else if (source_on && !source_done && !sof_pending && next_sof_frame < frame_count &&
                    !config_ready(next_sof_frame)) begin
         // the next frame's registers wait until FRAME_COUNT has counted this one
-        if (!count_open) write_config(config_mem[next_sof_frame]);
+        if (!count_open && late_config && next_sof_frame > 0) late_write();
+        else if (!count_open) write_config(config_mem[next_sof_frame]);
         else if (!count_proof && !uncertain) await_start();
         else @(posedge clk);
       end else begin
@@ -1090,6 +1193,28 @@
     end
   endtask
 
+  // Registers written between a quarter and a half of the way through the frame before, which
+  // must finish with its own snapshot. Two more lines of it must follow the writes.
+  task automatic late_write();
+    int frame, first, beats;
+    logic [3:0] old;
+    frame = next_sof_frame;
+    first = in_sof[frame - 1];
+    beats = in_sof[frame] - first;
+    if (source_ptr < first + beats * (2 + frame % 3) / 8) begin
+      @(posedge clk);
+      return;
+    end
+    old = reg_config[3:0];
+    write_config(config_mem[frame]);
+    late_writes++;
+    if (old != FLAG_ONLY && config_mem[frame][3:0] == FLAG_ONLY) late_to_flag++;
+    if (old == FLAG_ONLY && config_mem[frame][3:0] != FLAG_ONLY) late_from_flag++;
+    if (config_frame != frame - 1 || config_line < 0 || config_line > frame_lines[frame - 1] - 2)
+      fail($sformatf("registers of frame %0d written at line %0d of frame %0d, not in the middle of the frame before",
+                     frame, config_line, config_frame));
+  endtask
+
   task automatic serve_until_done();
     while (!(scoreboard_complete() && source_done && !abort_request)) serve_once();
   endtask
@@ -1468,6 +1593,8 @@
                      exp_pass, exp_frame, line, beat, user, last, data, expected[73:65], expected[64],
                      expected[63:0]));
     end
+    if (flag_rules && direct_input)
+      check_flag_rule(data, user, in_mem[exp_ptr][63:0], config_mem[exp_frame][3:0], line, beat);
 
     // latency of interior pixels
     width = 4 * line_beats[exp_frame];
@@ -1501,6 +1628,26 @@
     end
   endtask
 
+  // An invalidated sample carries depth 0, or its input depth at MIN_SUPPORT 15, where nothing snaps
+  task automatic check_flag_rule(input logic [63:0] data, input logic [8:0] user, input logic [63:0] source,
+                                 input logic [3:0] support, input int line, input int beat);
+    logic [15:0] depth, kept;
+    logic [1:0] kind;
+    bit flag_only;
+    flag_only = support == FLAG_ONLY;
+    for (int k = 0; k < 4; k++) begin
+      depth = data[16 * k +: 16];
+      kind = user[2 * k + 1 +: 2];
+      kept = flag_only ? source[16 * k +: 16] : 16'd0;
+      flag_samples[flag_only][kind]++;
+      if (kind == 2'd1 && flag_only)
+        fail($sformatf("frame %0d pixel (%0d, %0d) snapped at MIN_SUPPORT 15", exp_frame, 4 * beat + k, line));
+      if (kind == 2'd2 && depth !== kept)
+        fail($sformatf("frame %0d pixel (%0d, %0d) invalidated at MIN_SUPPORT %0d with depth %0d, expected %0d",
+                       exp_frame, 4 * beat + k, line, support, depth, kept));
+    end
+  endtask
+
   // The held start of frame has left the buffer, so its snapshot is complete
   task automatic sof_left(input bit seen_at_port);
     sof_waiting = 1'b0;
@@ -1794,7 +1941,7 @@
     classify_must_reset = held_watch;
   endtask
 
-  task automatic first_access(input bit fabric, input int first);
+  task automatic first_access(input bit core, input bit fabric, input int first);
     first_done = 1'b0;
     if (first == FIRST_NONE) return;
 
@@ -1807,24 +1954,42 @@
     if (fabric) begin
       // the port is still in reset for this transfer, so it has no effect
       first_parity++;
-      if (first_parity % 2 == 0) begin
-        transfer(1'b0, ADDR_ID, 32'h0, 3'd2, AT_ONCE, CHECK_READ, 32'h0);
-      end else begin
-        transfer(1'b1, ADDR_TAU, 32'h0000_0BAD, 3'd2, AT_ONCE, CHECK_OKAY, 32'h0);
-      end
+      case (first_parity % 3)
+        0: transfer(1'b1, ADDR_TAU, 32'h0000_0BAD, 3'd2, AT_ONCE, CHECK_OKAY, 32'h0);
+        1: begin
+          transfer(1'b0, ADDR_REVISION, 32'h0, 3'd2, AT_ONCE, CHECK_READ, 32'h0);
+          revision_first[core ? 2 : 1]++;
+        end
+        default: transfer(1'b0, ADDR_ID, 32'h0, 3'd2, AT_ONCE, CHECK_READ, 32'h0);
+      endcase
       expect_read(ADDR_ID, ID_VALUE);
       expect_read(ADDR_TAU, {16'b0, RESET_CONFIG[31:16]});
       expect_read(ADDR_COS2, {16'b0, RESET_CONFIG[47:32]});
       expect_read(ADDR_FRAME_SIZE, frame_size_word(RESET_CONFIG));
       expect_read(ADDR_GRID_INDEX, 32'h0);
+      expect_read(ADDR_REVISION, REVISION_VALUE);
     end else if (first == FIRST_GRID) begin
       transfer(1'b1, ADDR_GRID_INDEX, first_grid_index, 3'd2, AT_ONCE, CHECK_OKAY, 32'h0);
     end else begin
-      transfer(1'b0, ADDR_TAU, 32'h0, 3'd2, AT_ONCE, reg_config_valid ? CHECK_READ : CHECK_OKAY,
-               {16'b0, reg_config[31:16]});
+      // every second core reset reads REVISION first and TAU right after it
+      core_parity++;
+      if (core_parity % 2 == 0) begin
+        transfer(1'b0, ADDR_REVISION, 32'h0, 3'd2, AT_ONCE, CHECK_READ, REVISION_VALUE);
+        revision_first[0]++;
+      end
+      transfer(1'b0, ADDR_TAU, 32'h0, 3'd2, core_parity % 2 == 0 ? QUEUED : AT_ONCE,
+               reg_config_valid ? CHECK_READ : CHECK_OKAY, {16'b0, reg_config[31:16]});
     end
   endtask
 
+  task automatic check_revision_first();
+    $display("[%0t] REVISION read first after rst_n alone %0d times, hresetn alone %0d, both %0d", $realtime,
+             revision_first[0], revision_first[1], revision_first[2]);
+    if (revision_first[0] == 0) fail("REVISION was never the first access after rst_n alone");
+    if (revision_first[1] == 0) fail("REVISION was never the first access after hresetn alone");
+    if (revision_first[2] == 0) fail("REVISION was never the first access after both resets");
+  endtask
+
   task automatic mid_reset_traffic(input bit fabric);
     transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, QUEUED, CHECK_NONE, 32'h0);
     if (fabric) transfer(1'b1, ADDR_COS2, 32'h0000_5A5A, 3'd2, IN_RESET, CHECK_NONE, 32'h0);
@@ -1877,7 +2042,7 @@
     fork
       widen_bounds(fabric);
     join_none
-    first_access(fabric, first);
+    first_access(core, fabric, first);
   endtask
 
   // Tests
@@ -1907,6 +2072,57 @@
     if (padding_stalls == 0) fail("no long stall across a padded frame");
   endtask
 
+  // The case must hold the settings that the flag-only checks rely on
+  task automatic check_flag_case();
+    bit seen [0:15];
+    bit rise, fall, wide;
+    int wanted [0:8];
+    for (int i = 0; i < 16; i++) seen[i] = 1'b0;
+    rise = 1'b0;
+    fall = 1'b0;
+    wide = 1'b0;
+    for (int f = 0; f < frame_count; f++) begin
+      seen[config_mem[f][3:0]] = 1'b1;
+      if (config_mem[f][15:0] == 16'hFFFF) wide = 1'b1;
+      if (f > 0 && config_mem[f - 1][3:0] == 4'd14 && config_mem[f][3:0] == FLAG_ONLY) rise = 1'b1;
+      if (f > 0 && config_mem[f - 1][3:0] == FLAG_ONLY && config_mem[f][3:0] == 4'd14) fall = 1'b1;
+    end
+    wanted = '{0, 1, 7, 8, 9, 11, 13, 14, 15};
+    foreach (wanted[i])
+      if (!seen[wanted[i]]) fail($sformatf("case %s has no frame at MIN_SUPPORT %0d", case_name, wanted[i]));
+    if (!rise || !fall) fail($sformatf("case %s does not go from 14 to 15 and back", case_name));
+    if (!wide) fail($sformatf("case %s has no MIN_SUPPORT write of 0xFFFF", case_name));
+  endtask
+
+  // The case as the other case runs play it, then again with each frame's registers written in the
+  // middle of the frame before and 15 written as all ones
+  task automatic run_flag_only();
+    flag_rules = 1'b1;
+    run_case("flag_only", 1'b0);
+    check_flag_case();
+    if (!direct_input) fail("case flag_only has framing errors, so its output can't be paired with its input");
+
+    late_config = 1'b1;
+    support_ones = 1'b1;
+    run_case("flag_only", 1'b0);
+    late_config = 1'b0;
+    support_ones = 1'b0;
+    flag_rules = 1'b0;
+    $display("[%0t] %0d late writes, %0d into flag only and %0d out of it, %0d of all ones", $realtime,
+             late_writes, late_to_flag, late_from_flag, ones_writes);
+    if (late_to_flag == 0 || late_from_flag == 0 || ones_writes == 0)
+      fail("the late writes do not enter and leave flag only, or never write all ones");
+
+    // samples by class at MIN_SUPPORT 15 and at the other values
+    $display("[%0t] classes 0 to 3 at 15: %0d %0d %0d %0d, elsewhere: %0d %0d %0d %0d", $realtime,
+             flag_samples[1][0], flag_samples[1][1], flag_samples[1][2], flag_samples[1][3],
+             flag_samples[0][0], flag_samples[0][1], flag_samples[0][2], flag_samples[0][3]);
+    if (flag_samples[1][0] == 0 || flag_samples[1][2] == 0 || flag_samples[1][3] == 0)
+      fail("the frames at MIN_SUPPORT 15 lack kept, invalidated or unclassified samples");
+    if (flag_samples[0][1] == 0 || flag_samples[0][2] == 0)
+      fail("the frames at other values lack snapped or invalidated samples");
+  endtask
+
   task automatic run_grid();
     load_case("geometry");
     load_grid(GRID_COLUMNS - 1, GRID_ROWS - 1, 1'b1);
@@ -1919,11 +2135,27 @@
     logic [31:0] word, expected;
     logic [31:0] patterns [0:3];
     logic [31:0] sizes [0:7];
-    logic [11:0] unmapped [0:5];
+    logic [11:0] unmapped [0:4];
+    logic [11:0] chain [0:2];
+    logic [31:0] chain_values [0:2];
     int outcome;
 
     load_case("small");
 
+    // REVISION before the reset values are read, so that a write that lands elsewhere is seen
+    expect_read(ADDR_REVISION, REVISION_VALUE);
+    expect_write(ADDR_REVISION, 32'hFFFF_FFFF);
+    expect_read(ADDR_REVISION, REVISION_VALUE);
+    expect_size_error(1'b0, ADDR_REVISION, 3'd0);
+    expect_size_error(1'b0, ADDR_REVISION, 3'd1);
+    expect_size_error(1'b0, ADDR_REVISION, 3'd3);
+    expect_size_error(1'b1, ADDR_REVISION, 3'd0);
+    for (int offset = 1; offset < 4; offset++) begin
+      expect_write(ADDR_REVISION + offset, 32'hFFFF_FFFF);
+      expect_read(ADDR_REVISION + offset, 32'h0);
+    end
+    expect_read(ADDR_REVISION, REVISION_VALUE);
+
     // reset values
     expect_read(ADDR_ID, ID_VALUE);
     expect_read(ADDR_FRAME_SIZE, frame_size_word(RESET_CONFIG));
@@ -1939,13 +2171,12 @@
     expect_read(ADDR_GRID_Z, 32'h0);
 
     // unmapped addresses
-    unmapped[0] = 12'h024;
-    unmapped[1] = 12'h028;
-    unmapped[2] = 12'h02C;
-    unmapped[3] = 12'h03C;
-    unmapped[4] = 12'h400;
-    unmapped[5] = 12'hFFC;
-    for (int i = 0; i < 6; i++) begin
+    unmapped[0] = 12'h028;
+    unmapped[1] = 12'h02C;
+    unmapped[2] = 12'h03C;
+    unmapped[3] = 12'h400;
+    unmapped[4] = 12'hFFC;
+    for (int i = 0; i < 5; i++) begin
       expect_write(unmapped[i], 32'hFFFF_FFFF);
       expect_read(unmapped[i], 32'h0);
     end
@@ -2062,6 +2293,13 @@
     expect_write(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF);
     expect_read(ADDR_FRAME_ERRORS, 32'h0);
     expect_read(ADDR_FRAME_COUNT, frame_count);
+    chain[0] = ADDR_FRAME_COUNT;
+    chain[1] = ADDR_REVISION;
+    chain[2] = ADDR_FRAME_COUNT;
+    chain_values[0] = frame_count;
+    chain_values[1] = REVISION_VALUE;
+    chain_values[2] = frame_count;
+    back_to_back_reads(chain, chain_values);
     expect_write(ADDR_FRAME_COUNT, 32'h1);
     expect_read(ADDR_FRAME_COUNT, 32'h0);
 
@@ -2241,6 +2479,7 @@
     serve_until_done();
     final_check();
     source_on = 1'b0;
+    check_revision_first();
   endtask
 
   // A start of frame right behind the last beat of a frame is accepted into the buffer and waits
@@ -2340,6 +2579,7 @@
              trial_tally[1][0], trial_tally[2][0]);
     $display("[%0t] resets with a start of frame held: rst_n %0d, hresetn %0d, both %0d", $realtime,
              trial_tally[0][1], trial_tally[1][1], trial_tally[2][1]);
+    check_revision_first();
   endtask
 
   // Start state, assigned at time 0 before any clock runs. The gate-level runs fill the bench's
@@ -2454,6 +2694,26 @@
     for (int i = 0; i < 3; i++)
       for (int j = 0; j < 2; j++) trial_tally[i][j] = 0;
 
+    // REVISION and flag only
+    core_parity = 0;
+    for (int i = 0; i < 3; i++) revision_first[i] = 0;
+    request_chain = 1'b0;
+    chain_on_bus = -1;
+    chain_phase = -1;
+    chain_waits = 0;
+    late_config = 1'b0;
+    support_ones = 1'b0;
+    flag_rules = 1'b0;
+    direct_input = 1'b0;
+    config_frame = 0;
+    config_line = 0;
+    late_writes = 0;
+    late_to_flag = 0;
+    late_from_flag = 0;
+    ones_writes = 0;
+    for (int i = 0; i < 2; i++)
+      for (int j = 0; j < 4; j++) flag_samples[i][j] = 0;
+
     // register port master and servers
     master_state = MASTER_IDLE;
     request_mode = QUEUED;
@@ -2516,7 +2776,7 @@
       fabric_release_time = $realtime;
       x_armed = 1'b1;
       first_parity = 1;
-      first_access(1'b1, FIRST_REGISTER);
+      first_access(1'b1, 1'b1, FIRST_REGISTER);
     end
 
     case (test_name)
@@ -2531,6 +2791,7 @@
       "resets":       run_resets();
       "crossings":    run_crossings();
       "small":        run_case("small", 1'b0);
+      "flag_only":    run_flag_only();
       default:        fail({"unknown test ", test_name});
     endcase
     if (latency_checks == 0) fail("no interior pixel was checked for latency");
