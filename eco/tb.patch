--- a/tb/teesta_fpf_tb.sv
+++ b/tb/teesta_fpf_tb.sv
@@ -24,6 +24,12 @@
   localparam real EVENT_AFTER = 20.0;
   localparam int KINDS = 5;
   localparam int RING = 64;
+  localparam int FIFO_BEATS = 28;
+  localparam int PROBE_PERCENT = 30;
+  localparam int COUNT_POLLS = 4000;
+  localparam int FAN_OUT_EDGES = 5;
+  localparam int EMPTY_WAIT = 400;
+  localparam realtime HELD_TIME = 1.0e12;
 
   // Register map
   localparam logic [11:0] ADDR_ID           = 12'h000;
@@ -191,6 +197,7 @@
   logic [31:0] main_state = 32'h1234_5678;
   logic [31:0] source_state = 32'h2345_6789;
   logic [31:0] sink_state = 32'h3456_789A;
+  logic [31:0] probe_state = 32'h4567_89AB;
 
   function automatic logic [31:0] scramble(input logic [31:0] value);
     value = value ^ (value << 13);
@@ -214,6 +221,11 @@
     return int'(sink_state % range);
   endfunction
 
+  function automatic int probe_random(input int range);
+    probe_state = scramble(probe_state);
+    return int'(probe_state % range);
+  endfunction
+
   // Case data
   logic [31:0] count_mem  [0:2];
   logic [47:0] grid_mem   [0:GRID_COLUMNS*GRID_ROWS-1];
@@ -296,6 +308,64 @@
   bit stray_request = 1'b0;
   bit presenting_stray;
   realtime stray_time = 0.0;
+  bit source_held_off;
+
+  // Stream inputs as the source and sink want them at the next edge. The ports take these values
+  // inside the cycle, so that s_axis_tready can be seen not to follow them.
+  logic [63:0] drive_tdata;
+  logic        drive_tvalid;
+  logic        drive_tuser;
+  logic        drive_tlast;
+  logic        drive_mready;
+  realtime     clk_rise_time;
+  int          tready_moves;
+  int          beats_moved;
+
+  // Input buffer as seen from the port. An accepted beat counts as held until the next cycle with
+  // s_axis_tready high, in which the input stage takes it, and its events are pending until then.
+  bit sof_waiting;
+  int held_frame;
+  int held_pass;
+  int sof_accept_cycle;
+  realtime sof_take_time;
+  int held_shortest;
+  int held_longest;
+  int special_cycle;
+  bit buffer_pixel;
+  int pixel_take [0:2];
+  int pending_count;
+  int pending_kind [0:3];
+  int pending_slot [0:3];
+  int restart_cycle;
+  int stall_beats;
+  int line_beats_max;
+  int empty_cycle;
+
+  // FRAME_COUNT against the last accepted start of frame. While the count model is exact, the
+  // frame has started when FRAME_COUNT reaches count_target plus the base. After a reset
+  // (count_proof) only the beat leaving the buffer or the frame's output shows it.
+  bit count_open;
+  bit count_proof;
+  int count_target;
+
+  // One-beat frames of depth 0 sent in front of chosen frames of the first pass, so that a start
+  // of frame waits at the port behind another one in the buffer
+  int zero_frame_mask;
+  int zero_last_mask;
+  bit presenting_zero;
+  int zero_total;
+  int zero_left;
+  int zero_before;
+  int sof_behind_sof;
+  bit held_zero;
+  int zero_frames;
+
+  // Reset trials with the buffer empty or a start of frame held
+  bit reset_filler;
+  bit held_discard;
+  bit held_watch;
+  bit classify_must_reset;
+  int trial_tally [0:2][0:1];
 
   // Framing model of the accepted input
   int fm_frame = 0;
@@ -493,8 +563,10 @@
 
     grid_last_column = 0;
     grid_last_row = 0;
+    line_beats_max = 1;
     for (int f = 0; f < frame_count; f++) begin
       beats = out_start[f + 1] - out_start[f];
+      if (line_beats[f] > line_beats_max) line_beats_max = line_beats[f];
       if (line_beats[f] == 0 || beats % line_beats[f] != 0) begin
         fail($sformatf("case %s: frame %0d has ragged lines", name, f));
         stop_now();
@@ -608,7 +680,9 @@
         next_edge = 0.0;
         forever begin
           next_edge = next_edge + clk_period / 2.0;
-          #(next_edge - $realtime) clk = ~clk;
+          #(next_edge - $realtime);
+          if (!clk) clk_rise_time = $realtime;
+          clk = ~clk;
         end
       end
       begin : fabric_clock
@@ -916,8 +990,49 @@
     end
   endtask
 
+  function automatic bit grid_storing();
+    return ahb_lock && request_write && request_address == ADDR_GRID_Z;
+  endfunction
+
+  function automatic bit earlier_frames_out();
+    if (scoreboard_complete()) return 1'b1;
+    return exp_pass > held_pass || (exp_pass == held_pass && exp_frame >= held_frame);
+  endfunction
+
+  // Until the frame of the last accepted start of frame has started. While the count model is
+  // exact, FRAME_COUNT shows it, and because a short frame's padding can take long, the poll gives
+  // up only after COUNT_POLLS reads with no beat moving. After a reset the bench waits for the
+  // output of the earlier frames instead, and the settling time of check_counters covers the
+  // snapshot.
+  task automatic await_start();
+    logic [31:0] word;
+    int outcome, polls, moved;
+    if (count_open && !count_proof && !uncertain) begin
+      polls = 0;
+      moved = beats_moved;
+      while (count_open && !abort_request) begin
+        reg_read(ADDR_FRAME_COUNT, word, outcome);
+        if (outcome == OKAY && int'(word[15:0]) >= count_target + base_low[4]) begin
+          count_open = 1'b0;
+        end else begin
+          polls = beats_moved == moved ? polls + 1 : 0;
+          moved = beats_moved;
+          if (polls == COUNT_POLLS) begin
+            fail($sformatf("FRAME_COUNT stays at %0d, expected %0d once the frame has started", word[15:0],
+                           count_target + base_low[4]));
+            stop_now();
+          end
+        end
+      end
+    end else begin
+      while (!abort_request && !earlier_frames_out()) @(posedge clk);
+    end
+  endtask
+
   // Check point after an accepted start of frame, with the source held
   task automatic check_point();
+    await_start();
+    if (abort_request) return;
     check_counters(1'b1);
     source_paused = 1'b0;
     if (grid_rewrites) rewrite_grid();
@@ -960,11 +1075,14 @@
         abort_request = 1'b0;
         $display("[%0t] core reset to end a frame that took the reset configuration", $realtime);
         reset_pulse(1'b1, 1'b0, FIRST_NONE, 1'b0);
-      end else if (source_on && !source_done && !sof_pending && next_sof_frame < frame_count &&
-                   !config_ready(next_sof_frame)) begin
-        write_config(config_mem[next_sof_frame]);
       end else if (source_paused) begin
         check_point();
+      end else if (source_on && !source_done && !sof_pending && next_sof_frame < frame_count &&
+                   !config_ready(next_sof_frame)) begin
+        // the next frame's registers wait until FRAME_COUNT has counted this one
+        if (!count_open) write_config(config_mem[next_sof_frame]);
+        else if (!count_proof && !uncertain) await_start();
+        else @(posedge clk);
       end else begin
         @(posedge clk);
       end
@@ -1014,6 +1132,8 @@
 
   task automatic check_last_frame();
     if (uncertain) fail("a reset came after the last start of frame, so the counters are checked within bounds");
+    sof_waiting = 1'b0;
+    count_open = 1'b0;
     check_counters(1'b0);
   endtask
 
@@ -1059,15 +1179,36 @@
     end
   endtask
 
+  // An event happens when the input stage takes the beat, so its time stays open while the beat
+  // may still be in the buffer, and a reset meanwhile counts it as recent.
   task automatic count_event(input int kind);
     events[kind]++;
-    event_times[kind][event_next[kind]] = $realtime;
+    event_times[kind][event_next[kind]] = HELD_TIME;
+    pending_kind[pending_count] = kind;
+    pending_slot[pending_count] = event_next[kind];
+    pending_count++;
     event_next[kind] = (event_next[kind] + 1) % RING;
   endtask
 
+  task automatic release_pending();
+    for (int i = 0; i < pending_count; i++) event_times[pending_kind[i]][pending_slot[i]] = $realtime;
+    pending_count = 0;
+  endtask
+
+  // The events of a start of frame that rst_n discards from the buffer never happen
+  task automatic drop_pending();
+    for (int i = 0; i < pending_count; i++) begin
+      events[pending_kind[i]]--;
+      event_times[pending_kind[i]][pending_slot[i]] = -1.0e9;
+    end
+    pending_count = 0;
+  endtask
+
   // Input bookkeeping: framing model, events and latency records
   task automatic note_input(input bit user, input bit last, input int stall_mark);
     int position, bank;
+    if (user || last) special_cycle = cycle;
+    buffer_pixel = 1'b0;
     if (user) begin
       if (fm_open && fm_line < frame_lines[fm_frame]) count_event(2);
       count_event(4);
@@ -1079,13 +1220,23 @@
       fm_long_seen = 1'b0;
     end else if (fm_dropping) begin
       if (last) fm_dropping = 1'b0;
+      if (m_axis_tready === 1'b1) stall_count++;
       return;
     end else if (!fm_open || fm_line >= frame_lines[fm_frame]) begin
       if (!fm_long_seen) count_event(3);
       fm_long_seen = 1'b1;
+      if (m_axis_tready === 1'b1) stall_count++;
       return;
     end
 
+    // the output FIFO and the beats in flight bound what enters during a sink stall
+    if (m_axis_tready !== 1'b1) begin
+      stall_beats++;
+      if (stall_beats == FIFO_BEATS + 2 * line_beats_max + 5)
+        fail($sformatf("%0d beats with pixels accepted during one sink stall", stall_beats));
+    end
+    buffer_pixel = !user && !last;
+
     bank = source_pass & 1;
     position = out_start[fm_frame] + fm_line * line_beats[fm_frame] + fm_beat;
     lat_cycle[bank][position] = cycle;
@@ -1112,7 +1263,20 @@
   endtask
 
   // Source
-  task automatic source_step(input bit moved);
+  task automatic sof_accepted();
+    sof_pending = 1'b0;
+    sof_waiting = 1'b1;
+    sof_accept_cycle = cycle;
+    held_frame = next_sof_frame;
+    held_pass = source_pass;
+    held_zero = 1'b0;
+    count_open = 1'b1;
+    count_proof = uncertain;
+    count_target = events[4];
+  endtask
+
+  // An eager step offers the next beat at once, without a gap
+  task automatic source_step(input bit moved, input bit eager);
     logic [67:0] beat;
     if (moved && presenting_stray) begin
       presenting_stray = 1'b0;
@@ -1120,9 +1284,20 @@
       stray_request = 1'b0;
       stray_time = $realtime;
       progress++;
+    end else if (moved && presenting_zero) begin
+      presenting_zero = 1'b0;
+      presenting = 1'b0;
+      zero_frame_mask[next_sof_frame] = 1'b0;
+      zero_total = line_beats[next_sof_frame] * frame_lines[next_sof_frame];
+      zero_left = zero_total;
+      zero_before = next_sof_frame;
+      zero_frames++;
+      sof_accepted();
+      held_zero = 1'b1;
+      progress++;
     end else if (moved) begin
       if (s_axis_tuser) begin
-        sof_pending = 1'b0;
+        sof_accepted();
         sof_accept_time = $realtime;
         next_sof_frame++;
         if (!source_tight) source_paused = 1'b1;
@@ -1143,38 +1318,49 @@
     end
     if (presenting) return;
 
+    if (eager) source_gap = 0;
     if (source_gap > 0) begin
       source_gap--;
-    end else if (source_on && !source_done && !source_paused) begin
+    end else if (source_on && !source_done && !source_paused && !source_held_off) begin
       beat = in_mem[source_ptr];
 
       // a beat after a complete frame is dropped as a long frame, and only the counter sees it
       if (beat[65] && stray_request && fm_open && fm_line >= frame_lines[fm_frame]) begin
-        s_axis_tdata <= 64'b0;
-        s_axis_tlast <= 1'b1;
-        s_axis_tuser <= 1'b0;
-        s_axis_tvalid <= 1'b1;
+        drive_tdata = 64'b0;
+        drive_tlast = 1'b1;
+        drive_tuser = 1'b0;
+        drive_tvalid = 1'b1;
         presenting = 1'b1;
         presenting_stray = 1'b1;
         return;
       end
       if (beat[65] && (sof_hold || !config_ready(next_sof_frame))) begin
         // start of frame waits for its configuration
-      end else if (gap_percent > 0 && source_random(100) < gap_percent) begin
+      end else if (!eager && gap_percent > 0 && source_random(100) < gap_percent) begin
         source_gap = source_random(64) == 0 ? 100 + source_random(500) : source_random(6);
+      end else if (beat[65] && source_pass == 0 && zero_frame_mask[next_sof_frame]) begin
+        drive_tdata = 64'b0;
+        drive_tlast = zero_last_mask[next_sof_frame];
+        drive_tuser = 1'b1;
+        drive_tvalid = 1'b1;
+        presenting = 1'b1;
+        presenting_zero = 1'b1;
+        sof_pending = 1'b1;
+        return;
       end else begin
-        s_axis_tdata <= beat[63:0];
-        s_axis_tlast <= beat[64];
-        s_axis_tuser <= beat[65];
-        s_axis_tvalid <= 1'b1;
+        drive_tdata = beat[63:0];
+        drive_tlast = beat[64];
+        drive_tuser = beat[65];
+        drive_tvalid = 1'b1;
         presenting = 1'b1;
-        if (quiet_cycles >= WAKE_IDLE && !frame_in_progress()) begin
+        if (quiet_cycles >= WAKE_IDLE && !frame_in_progress() && !grid_storing()) begin
           wake_cycle = cycle + 1;
           wake_checks++;
         end
         if (beat[65]) begin
           sof_pending = 1'b1;
           sof_present_time = $realtime;
+          if (sof_waiting && held_zero) sof_behind_sof++;
           if (fm_open && fm_line < frame_lines[fm_frame] && long_stall > 0) begin
             long_stall_request = long_stall;
             padding_stalls++;
@@ -1183,7 +1369,7 @@
         return;
       end
     end
-    s_axis_tvalid <= 1'b0;
+    drive_tvalid = 1'b0;
   endtask
 
   // Sink
@@ -1194,12 +1380,12 @@
     end
     if (sink_stall > 0) begin
       sink_stall--;
-      m_axis_tready <= 1'b0;
+      drive_mready = 1'b0;
     end else if (stall_percent > 0 && sink_random(100) < stall_percent) begin
       sink_stall = sink_random(64) == 0 ? 20 + sink_random(100) : sink_random(6);
-      m_axis_tready <= 1'b0;
+      drive_mready = 1'b0;
     end else begin
-      m_axis_tready <= 1'b1;
+      drive_mready = 1'b1;
     end
   endtask
 
@@ -1216,6 +1402,17 @@
       fail($sformatf("output beat %016h after the last expected one", data));
       return;
     end
+    // a one-beat frame of depth 0 comes out as zeros of class 3
+    if (zero_left > 0 && exp_frame == zero_before && exp_ptr == out_start[exp_frame]) begin
+      beat = zero_total - zero_left;
+      if (data !== 64'b0 || user !== {8'hFF, beat == 0} ||
+          last !== (beat % line_beats[exp_frame] == line_beats[exp_frame] - 1))
+        fail($sformatf("beat %0d of a frame of depth 0: user %03h last %0b data %016h", beat, user, last, data));
+      zero_left--;
+      return;
+    end
+
+    if (sof_waiting && earlier_frames_out()) sof_left(1'b0);
     expected = out_mem[exp_ptr];
     local_beat = exp_ptr - out_start[exp_frame];
     line = local_beat / line_beats[exp_frame];
@@ -1250,11 +1447,16 @@
         classify_reset = 1'b1;
         classify_beat = beat;
         classified_reset++;
+        classify_must_reset = 1'b0;
         return;
       end
       if (line > 0 || beat == line_beats[exp_frame] - 1) begin
         classify_active = 1'b0;
         classified_written++;
+        if (classify_must_reset)
+          fail($sformatf("frame %0d, held in the buffer through hresetn, took the configuration written before it",
+                         exp_frame));
+        classify_must_reset = 1'b0;
       end
     end
 
@@ -1299,6 +1501,57 @@
     end
   endtask
 
+  // The held start of frame has left the buffer, so its snapshot is complete
+  task automatic sof_left(input bit seen_at_port);
+    sof_waiting = 1'b0;
+    sof_take_time = $realtime;
+    if (count_proof) count_open = 1'b0;
+    if (seen_at_port) begin
+      if (cycle - sof_accept_cycle < held_shortest) held_shortest = cycle - sof_accept_cycle;
+      if (cycle - sof_accept_cycle > held_longest) held_longest = cycle - sof_accept_cycle;
+    end
+  endtask
+
+  // s_axis_tready against the input buffer, before the beats of this edge are booked
+  task automatic watch_tready();
+    bit high;
+    if (!x_armed) return;
+    high = s_axis_tready === 1'b1;
+    if (m_axis_tready === 1'b1) stall_beats = 0;
+
+    // A high tready means that the input stage takes the buffered beat at this edge. Takes that the
+    // bench does not see only make the real spacing shorter.
+    if (high) begin
+      if (buffer_pixel) begin
+        if (cycle - pixel_take[0] < 4 / LANES || cycle - pixel_take[LANES - 1] < 4)
+          fail($sformatf("the input stage takes a beat %0d cycles after the one before and %0d after the %0d before",
+                         cycle - pixel_take[0], cycle - pixel_take[LANES - 1], LANES));
+        pixel_take[2] = pixel_take[1];
+        pixel_take[1] = pixel_take[0];
+        pixel_take[0] = cycle;
+      end
+      buffer_pixel = 1'b0;
+      release_pending();
+      if (held_watch) fail("s_axis_tready is high while a start of frame waits for the register port in reset");
+      if (sof_waiting && cycle > sof_accept_cycle) sof_left(1'b1);
+      if (s_axis_tvalid !== 1'b1) empty_cycle = cycle;
+    end
+
+    // a core reset ends the wake-up
+    if (rst_n !== 1'b1) wake_cycle = -10;
+
+    if (cycle == special_cycle + 1 && high)
+      fail("s_axis_tready is high in the cycle after a beat with tuser or tlast was accepted");
+    if ((cycle == wake_cycle || cycle == wake_cycle + 1) && high)
+      fail($sformatf("s_axis_tready is high in cycle %0d of a beat after idle", cycle - wake_cycle + 1));
+    if (cycle == wake_cycle + 2 && !high) fail("s_axis_tready is low in the third cycle of a beat after idle");
+    if (core_high_edges >= 1 && core_high_edges <= FAN_OUT_EDGES && high)
+      fail($sformatf("s_axis_tready is high at edge %0d after rst_n rises", core_high_edges));
+    if (cycle == restart_cycle + FAN_OUT_EDGES && !high)
+      fail($sformatf("s_axis_tready is low at edge %0d after rst_n rises, with a beat offered from then on",
+                     FAN_OUT_EDGES + 1));
+  endtask
+
   // Every clk edge, in a fixed order
   always @(posedge clk) begin : clk_edge
     bit moved_in, moved_out;
@@ -1333,11 +1586,11 @@
     if (s_axis_tvalid === 1'b1 || m_axis_tvalid === 1'b1) quiet_cycles = 0;
     else quiet_cycles++;
 
-    if (cycle == wake_cycle && moved_in) fail("a beat is accepted in its first cycle after idle");
-
+    watch_tready();
+    if (moved_in || moved_out) beats_moved++;
     if (moved_out) check_output(m_axis_tdata, m_axis_tuser, m_axis_tlast, stalls_before);
     if (moved_in) note_input(s_axis_tuser, s_axis_tlast, stall_count);
-    source_step(moved_in);
+    source_step(moved_in, 1'b0);
     sink_step();
 
     // watchdog
@@ -1354,6 +1607,50 @@
     end
   end
 
+  task automatic apply_drive();
+    s_axis_tdata = drive_tdata;
+    s_axis_tvalid = drive_tvalid;
+    s_axis_tuser = drive_tuser;
+    s_axis_tlast = drive_tlast;
+    m_axis_tready = drive_mready;
+  endtask
+
+  task automatic apply_opposite();
+    s_axis_tdata = ~drive_tdata;
+    s_axis_tvalid = ~drive_tvalid;
+    s_axis_tuser = ~drive_tuser;
+    s_axis_tlast = ~drive_tlast;
+    m_axis_tready = ~drive_mready;
+  endtask
+
+  // Stream inputs settle inside the cycle, on some cycles by way of their opposite values, in the
+  // high or the low phase of clk. Both points stay clear of the clk edges. The workload run gives
+  // the power figures, so its inputs settle once a cycle, as from a real source.
+  always @(posedge clk) begin : drive_edge
+    int shape;
+    shape = probe_random(100);
+    if (test_name == "workload") begin
+      #(0.3 * clk_period) apply_drive();
+    end else if (shape < PROBE_PERCENT) begin
+      #(0.15 * clk_period) apply_opposite();
+      #(0.15 * clk_period) apply_drive();
+    end else if (shape < 2 * PROBE_PERCENT) begin
+      #(0.3 * clk_period) apply_drive();
+      #(0.3 * clk_period) apply_opposite();
+      #(0.2 * clk_period) apply_drive();
+    end else begin
+      #(0.3 * clk_period) apply_drive();
+    end
+  end
+
+  // s_axis_tready comes from a register, so it moves only at a rising clk edge
+  always @(s_axis_tready) begin : tready_moves_watch
+    if (x_armed && $realtime != clk_rise_time) begin
+      tready_moves++;
+      if (tready_moves == 1) fail($sformatf("s_axis_tready changes to %b between clk edges", s_axis_tready));
+    end
+  end
+
   always @(posedge hclk) begin : hclk_edge
     if (hresetn) begin
       fabric_high_edges++;
@@ -1393,8 +1690,25 @@
     fm_open = 1'b0;
     fm_dropping = 1'b0;
     fm_long_seen = 1'b0;
+
+    // the buffer is empty again
+    release_pending();
+    presenting_zero = 1'b0;
+    zero_left = 0;
+    sof_waiting = 1'b0;
+    count_open = 1'b0;
+    count_proof = 1'b0;
+    held_watch = 1'b0;
+    source_held_off = 1'b0;
+    buffer_pixel = 1'b0;
+    for (int i = 0; i < 3; i++) pixel_take[i] = -100;
+    special_cycle = -10;
+    wake_cycle = -10;
+    restart_cycle = -10;
+    stall_beats = 0;
     if (scoreboard_complete()) begin
-      s_axis_tvalid = 1'b0;
+      drive_tvalid = 1'b0;
+      apply_drive();
       presenting = 1'b0;
       return;
     end
@@ -1407,17 +1721,28 @@
     source_done = 1'b0;
     beat = in_mem[source_ptr];
     if (source_on && !sof_hold && config_ready(next_sof_frame)) begin
-      s_axis_tdata = beat[63:0];
-      s_axis_tlast = beat[64];
-      s_axis_tuser = beat[65];
-      s_axis_tvalid = 1'b1;
+      drive_tdata = beat[63:0];
+      drive_tlast = beat[64];
+      drive_tuser = beat[65];
+      drive_tvalid = 1'b1;
       presenting = 1'b1;
       sof_pending = 1'b1;
       sof_present_time = $realtime;
+      restart_cycle = cycle + 1;
+    end else if (source_on && reset_filler) begin
+      // the frame needs its registers first, so a beat of no frame goes to the port now
+      drive_tdata = 64'b0;
+      drive_tlast = 1'b1;
+      drive_tuser = 1'b0;
+      drive_tvalid = 1'b1;
+      presenting = 1'b1;
+      presenting_stray = 1'b1;
+      restart_cycle = cycle + 1;
     end else begin
-      s_axis_tvalid = 1'b0;
+      drive_tvalid = 1'b0;
       presenting = 1'b0;
     end
+    apply_drive();
   endtask
 
   // events that may not have reached the counters when a reset starts
@@ -1446,12 +1771,17 @@
 
   task automatic fabric_asserted(input bit with_core);
     logic [79:0] values;
+    int frame;
     reg_config = RESET_CONFIG;
     reg_config_valid = 1'b1;
-    if (with_core || !sof_pending) return;
-
-    // the snapshot of this frame may be cancelled, so either configuration can follow
-    values = config_mem[next_sof_frame];
+    if (count_open && !sof_waiting) count_open = 1'b0;
+    if (count_open) count_proof = 1'b1;
+    if (with_core || !(sof_pending || sof_waiting)) return;
+
+    // The snapshot of this frame may be cancelled, so either configuration can follow. A start of
+    // frame held before its snapshot was asked for must take the reset values.
+    frame = sof_waiting ? held_frame : next_sof_frame;
+    values = config_mem[frame];
     if (values == RESET_CONFIG) return;
     if (clamp_frame_size(frame_size_word(values)) == clamp_frame_size(frame_size_word(RESET_CONFIG))) begin
       fail("a frame of the reset size met a fabric reset in its snapshot, so its configuration can't be told");
@@ -1459,8 +1789,9 @@
     end
     classify_active = 1'b1;
     classify_reset = 1'b0;
-    classify_frame = next_sof_frame;
-    classify_pass = source_pass;
+    classify_frame = frame;
+    classify_pass = sof_waiting ? held_pass : source_pass;
+    classify_must_reset = held_watch;
   endtask
 
   task automatic first_access(input bit fabric, input int first);
@@ -1510,6 +1841,7 @@
     fork
       begin
         #(start - $realtime);
+        if (core && held_discard) drop_pending();
         events_settled();
         uncertain = 1'b1;
         if (fabric) begin
@@ -1529,6 +1861,14 @@
         if (fabric) begin
           hresetn = 1'b1;
           fabric_release_time = $realtime;
+          held_watch = 1'b0;
+
+          // a beat at the stream port in the first cycle after the reset
+          if (!core && source_held_off) begin
+            source_held_off = 1'b0;
+            source_step(1'b0, 1'b1);
+            apply_drive();
+          end
         end
       end
       if (traffic) mid_reset_traffic(fabric);
@@ -1549,6 +1889,17 @@
     $display("FIGURE lanes %0d", LANES);
   endtask
 
+  // Frames 2 and 5 follow a frame of one beat, whose beat also ends its line before frame 5. The
+  // start of frame of frame 2 ends its line too.
+  task automatic run_framing();
+    zero_frame_mask = 32'b100100;
+    zero_last_mask = 32'b100000;
+    run_case("framing", 1'b0);
+    if (zero_frames != 2 || sof_behind_sof != 2)
+      fail($sformatf("%0d frames of depth 0 sent and %0d starts of frame offered behind one in the buffer, expected 2",
+                     zero_frames, sof_behind_sof));
+  endtask
+
   task automatic run_backpressure();
     run_case("b2b", 1'b0);
     run_case("framing", 1'b0);
@@ -1810,14 +2161,17 @@
     bit core, fabric;
     realtime target;
 
-    // length of an undisturbed wake-up and snapshot
+    // length of an undisturbed wake-up and snapshot, with the next beat at the port so that the
+    // start of frame is seen leaving the buffer
     sof_hold = 1'b1;
     add_passes(1);
     wait_quiet();
     sof_hold = 1'b0;
+    source_tight = 1'b1;
     while (!sof_pending) serve_once();
-    while (sof_pending) @(posedge clk);
-    span = int'((sof_accept_time - sof_present_time) / clk_period) + 4;
+    while (sof_pending || sof_waiting) @(posedge clk);
+    span = int'((sof_take_time - sof_present_time) / clk_period) + 4;
+    source_tight = 1'b0;
     serve_until_done();
     $display("[%0t] snapshot sweep over %0d clk cycles", $realtime, span);
 
@@ -1889,12 +2243,67 @@
     source_on = 1'b0;
   endtask
 
+  // A start of frame right behind the last beat of a frame is accepted into the buffer and waits
+  // there for that frame to finish. The reset starts during that wait.
+  task automatic reset_held_start(input int kind);
+    bit core, fabric;
+    int target, gaps;
+    core = kind != 1;
+    fabric = kind != 0;
+    add_passes(3);
+    target = passes - 2;
+    gaps = gap_percent;
+    gap_percent = 0;
+    source_tight = 1'b1;
+    while (!(source_pass == target && sof_pending)) serve_once();
+    while (sof_pending) @(posedge clk);
+    if (earlier_frames_out()) fail("the frame before a held start of frame was out before it was accepted");
+    held_watch = 1'b1;
+    held_discard = core;
+    $display("[%0t] %s with a start of frame held in the input buffer", $realtime,
+             kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "both resets");
+    reset_pulse(core, fabric, FIRST_REGISTER, 1'b1);
+    held_discard = 1'b0;
+    gap_percent = gaps;
+    source_tight = 1'b0;
+    trial_tally[kind][1]++;
+    serve_until_done();
+  endtask
+
+  // The source stops in mid-frame until s_axis_tready is high with no beat offered, which leaves
+  // the buffer empty, and stays stopped until the reset ends.
+  task automatic reset_empty_buffer(input int kind);
+    bit core, fabric;
+    int target, beat, mark;
+    core = kind != 1;
+    fabric = kind != 0;
+    add_passes(3);
+    target = passes - 2;
+    beat = in_sof[0] + 8 + main_random(in_count / 2);
+    while (!(source_pass == target && source_ptr >= beat)) serve_once();
+    source_held_off = 1'b1;
+    while (presenting) @(posedge clk);
+    mark = cycle;
+    while (empty_cycle <= mark && cycle < mark + EMPTY_WAIT) @(posedge clk);
+    if (empty_cycle <= mark) begin
+      fail($sformatf("s_axis_tready stays low for %0d cycles with no beat offered in mid-frame", EMPTY_WAIT));
+      source_held_off = 1'b0;
+      return;
+    end
+    $display("[%0t] %s with the input buffer empty", $realtime,
+             kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "both resets");
+    reset_pulse(core, fabric, FIRST_REGISTER, 1'b1);
+    trial_tally[kind][0]++;
+    serve_until_done();
+  endtask
+
   // Each reset alone and both together, in mid-traffic
   task automatic run_resets();
     int kind, target, beat;
     bit core, fabric;
     start_case("small", 1'b0);
     source_on = 1'b1;
+    reset_filler = 1'b1;
     serve_until_done();
     for (int trial = 0; trial < RESET_TRIALS; trial++) begin
       kind = trial % 3;
@@ -1916,12 +2325,21 @@
       reset_pulse(core, fabric, FIRST_REGISTER, 1'b1);
       serve_until_done();
     end
+    for (kind = 0; kind < 3; kind++) begin
+      reset_held_start(kind);
+      reset_empty_buffer(kind);
+    end
+    reset_filler = 1'b0;
     add_passes(1);
     serve_until_done();
     final_check();
     source_on = 1'b0;
     $display("[%0t] snapshots met by hresetn alone: %0d took the written configuration, %0d the reset one",
              $realtime, classified_written, classified_reset);
+    $display("[%0t] resets with the buffer empty: rst_n %0d, hresetn %0d, both %0d", $realtime, trial_tally[0][0],
+             trial_tally[1][0], trial_tally[2][0]);
+    $display("[%0t] resets with a start of frame held: rst_n %0d, hresetn %0d, both %0d", $realtime,
+             trial_tally[0][1], trial_tally[1][1], trial_tally[2][1]);
   endtask
 
   // Start state, assigned at time 0 before any clock runs. The gate-level runs fill the bench's
@@ -1980,7 +2398,7 @@
     presenting = 1'b0;
     presenting_stray = 1'b0;
     source_gap = 0;
-    wake_cycle = -1;
+    wake_cycle = -10;
     sink_stall = 0;
     long_stall_request = 0;
     passes = 1;
@@ -1992,6 +2410,50 @@
     sense_mode = 1'b0;
     classify_active = 1'b0;
 
+    // stream drive, input buffer and reset trials
+    drive_tdata = '0;
+    drive_tvalid = 1'b0;
+    drive_tuser = 1'b0;
+    drive_tlast = 1'b0;
+    drive_mready = 1'b0;
+    clk_rise_time = -1.0;
+    tready_moves = 0;
+    beats_moved = 0;
+    source_held_off = 1'b0;
+    sof_waiting = 1'b0;
+    held_frame = 0;
+    held_pass = 0;
+    sof_accept_cycle = -10;
+    sof_take_time = 0.0;
+    held_shortest = MAX_CYCLES;
+    held_longest = 0;
+    special_cycle = -10;
+    buffer_pixel = 1'b0;
+    for (int i = 0; i < 3; i++) pixel_take[i] = -100;
+    pending_count = 0;
+    restart_cycle = -10;
+    stall_beats = 0;
+    line_beats_max = 1;
+    empty_cycle = -10;
+    count_open = 1'b0;
+    count_proof = 1'b0;
+    count_target = 0;
+    reset_filler = 1'b0;
+    held_discard = 1'b0;
+    held_watch = 1'b0;
+    classify_must_reset = 1'b0;
+    zero_frame_mask = 0;
+    zero_last_mask = 0;
+    presenting_zero = 1'b0;
+    zero_total = 0;
+    zero_left = 0;
+    zero_before = 0;
+    sof_behind_sof = 0;
+    held_zero = 1'b0;
+    zero_frames = 0;
+    for (int i = 0; i < 3; i++)
+      for (int j = 0; j < 2; j++) trial_tally[i][j] = 0;
+
     // register port master and servers
     master_state = MASTER_IDLE;
     request_mode = QUEUED;
@@ -2019,6 +2481,7 @@
     main_state = scramble(32'h9E37_79B9 ^ seed);
     source_state = scramble(main_state ^ 32'h5bd1_e995);
     sink_state = scramble(source_state ^ 32'h1b87_3593);
+    probe_state = scramble(sink_state ^ 32'hcc9e_2d51);
     hclk_phase = 0.1 + main_random(2300) / 1000.0;
     for (int k = 0; k < KINDS; k++) begin
       events[k] = 0;
@@ -2059,7 +2522,7 @@
     case (test_name)
       "workload":     run_workload();
       "geometry":     run_case("geometry", 1'b0);
-      "framing":      run_case("framing", 1'b0);
+      "framing":      run_framing();
       "b2b":          run_case("b2b", 1'b1);
       "backpressure": run_backpressure();
       "limits":       run_case("limits", 1'b0);
@@ -2071,6 +2534,9 @@
       default:        fail({"unknown test ", test_name});
     endcase
     if (latency_checks == 0) fail("no interior pixel was checked for latency");
+    if (held_longest > 0)
+      $display("[%0t] starts of frame seen leaving the input buffer %0d to %0d cycles after acceptance", $realtime,
+               held_shortest, held_longest);
     if (long_stall > 0) begin
       $display("[%0t] long stalls: %0d across drains, %0d across padding", $realtime, drain_stalls, padding_stalls);
       if (drain_stalls + padding_stalls == 0) fail("no long stall came");
