// Self-checking testbench of teesta_fpf
`timescale 1ns/1ps

`ifndef FPF_LANES
`define FPF_LANES 1
`endif

module teesta_fpf_tb;

  localparam int LANES = `FPF_LANES;
  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_FRAMES = 64;
  localparam int GRID_COLUMNS = 33;
  localparam int GRID_ROWS = 25;
  localparam int LATENCY_LIMIT = 32;
  localparam int WAKE_IDLE = 256;
  localparam int SETTLE_HCLK = 32;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_CYCLES = 8000000;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_TRIALS = 12;
  localparam real EDGE_MARGIN = 0.05;
  localparam real EVENT_BEFORE = 40.0;
  localparam real EVENT_AFTER = 20.0;
  localparam int KINDS = 5;
  localparam int RING = 64;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SIZE   = 12'h004;
  localparam logic [11:0] ADDR_COS2         = 12'h008;
  localparam logic [11:0] ADDR_TAU          = 12'h00C;
  localparam logic [11:0] ADDR_MIN_SUPPORT  = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h014;
  localparam logic [11:0] ADDR_LINE_ERRORS  = 12'h018;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h01C;
  localparam logic [11:0] ADDR_FRAME_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_GRID_INDEX   = 12'h030;
  localparam logic [11:0] ADDR_GRID_XY      = 12'h034;
  localparam logic [11:0] ADDR_GRID_Z       = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h54465046;
  localparam logic [79:0] RESET_CONFIG = {16'd640, 16'd480, 16'd1976, 16'd64, 16'd2};
  localparam int RESET_LINE_BEATS = 160;

  // Transfer outcomes (CUT: the register port was reset during the transfer)
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;

  // Address phase timing
  localparam int QUEUED = 0;
  localparam int AT_ONCE = 1;
  localparam int IN_RESET = 2;

  // Transfer checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_READ = 2;
  localparam int CHECK_ERROR = 3;

  // First access after a reset
  localparam int FIRST_NONE = 0;
  localparam int FIRST_REGISTER = 1;
  localparam int FIRST_GRID = 2;

  // Register port master
  localparam int MASTER_IDLE = 0;
  localparam int MASTER_ADDRESS = 1;
  localparam int MASTER_DATA = 2;

  // Case runner
  localparam int RUN_START = 0;
  localparam int RUN_WHOLE = 1;
  localparam int RUN_FINAL = 2;

  // Ports
  logic        clk;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire   [8:0] m_axis_tuser;
  wire         m_axis_tlast;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic  [1:0] ahb_htrans;
  logic        ahb_hwrite;
  logic  [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        scan_en;
  logic [16:0] scan_in;
  wire  [16:0] scan_out;

  // The block is the only slave on the bus, so its own ready closes the loop
  assign ahb_hready = ahb_hreadyout;

  teesta_fpf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Settings
  string test_name;
  string case_root;
  int    seed;
  int    gap_percent;
  int    stall_percent;
  int    long_stall;
  real   clk_period;
  real   hclk_period;
  real   hclk_phase;

  // Results
  int errors;
  int latency_max;
  int latency_checks;
  int first_input_cycle;
  int last_output_cycle;
  int unknown_stream;
  int unknown_port;
  bit stop_request;

  task automatic finish_run();
    if (unknown_stream > 0) $display("stream control outputs were unknown in %0d clk cycles", unknown_stream);
    if (unknown_port > 0) $display("register port outputs were unknown in %0d hclk cycles", unknown_port);
    $display("FIGURE latency_max %0d", latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed", errors);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("[%0t] ERROR %s", $realtime, text);
    if (errors == MAX_ERRORS) stop_request = 1'b1;
  endtask

  // A fatal problem ends the run from its own process, whoever found it
  task automatic stop_now();
    stop_request = 1'b1;
    wait (1'b0);
  endtask

  task automatic stopper();
    wait (stop_request);
    $display("[%0t] stopping", $realtime);
    finish_run();
  endtask

  // Random numbers, one stream per process so that runs repeat in any simulator
  logic [31:0] main_state = 32'h1234_5678;
  logic [31:0] source_state = 32'h2345_6789;
  logic [31:0] sink_state = 32'h3456_789A;

  function automatic logic [31:0] scramble(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int main_random(input int range);
    main_state = scramble(main_state);
    return int'(main_state % range);
  endfunction

  function automatic int source_random(input int range);
    source_state = scramble(source_state);
    return int'(source_state % range);
  endfunction

  function automatic int sink_random(input int range);
    sink_state = scramble(sink_state);
    return int'(sink_state % range);
  endfunction

  // Case data
  logic [31:0] count_mem  [0:2];
  logic [47:0] grid_mem   [0:GRID_COLUMNS*GRID_ROWS-1];
  logic [47:0] grid_loaded [0:GRID_COLUMNS*GRID_ROWS-1];
  logic [79:0] config_mem [0:MAX_FRAMES-1];
  logic [63:0] status_mem [0:MAX_FRAMES-1];
  logic [63:0] status_file [0:MAX_FRAMES-1];
  logic [67:0] in_mem     [0:MAX_BEATS-1];
  logic [75:0] out_mem    [0:MAX_BEATS-1];
  string case_name = "";
  int in_count = 0;
  int out_count = 0;
  int frame_count = 0;
  int in_sof      [0:MAX_FRAMES-1];
  int out_start   [0:MAX_FRAMES];
  int line_beats  [0:MAX_FRAMES-1];
  int frame_lines [0:MAX_FRAMES-1];
  int grid_last_column = 0;
  int grid_last_row = 0;
  bit grid_known [0:GRID_COLUMNS*GRID_ROWS-1];

  // Latency records of accepted beats, two banks by pass
  int lat_cycle [0:1][0:MAX_BEATS-1];
  int lat_stall [0:1][0:MAX_BEATS-1];
  int lat_tag   [0:1][0:MAX_BEATS-1];

  // Configuration as the bench last wrote it
  logic [79:0] reg_config = RESET_CONFIG;
  bit reg_config_valid = 1'b1;

  // Error counters and FRAME_COUNT as read; events so far by the framing rules (short lines, long
  // lines, short frames, long frames, frames started); bounds on register less events, which a
  // reset widens by the events near it until the next check
  int counts [0:KINDS-1];
  logic [31:0] status_word = '0;
  int events [0:KINDS-1];
  int base_low [0:KINDS-1];
  int base_high [0:KINDS-1];
  int sticky_base [0:3];
  bit uncertain = 1'b0;
  realtime event_times [0:KINDS-1][0:RING-1];
  int event_next [0:KINDS-1];
  int settled_events [0:KINDS-1];

  // Clock and reset bookkeeping. The monitors of a domain start once its first reset has acted
  // (core_armed, fabric_armed), and the X checks once it has ended (x_armed).
  int cycle;
  int stall_count;
  int quiet_cycles;
  int core_resets;
  int fabric_resets;
  int core_low_edges;
  int core_high_edges;
  int fabric_low_edges;
  int fabric_high_edges;
  bit core_armed;
  bit fabric_armed;
  bit x_armed;
  realtime fabric_release_time;
  int progress;
  int progress_seen;
  int progress_idle;

  // Source
  bit source_on;
  bit source_tight = 1'b0;
  bit source_paused = 1'b0;
  bit source_done = 1'b0;
  bit presenting;
  bit sof_pending = 1'b0;
  bit sof_hold = 1'b0;
  int source_ptr = 0;
  int source_pass = 0;
  int source_gap;
  int next_sof_frame = 0;
  realtime sof_present_time = 0.0;
  realtime sof_accept_time = 0.0;
  int wake_cycle;
  int wake_checks = 0;
  bit stray_request = 1'b0;
  bit presenting_stray;
  realtime stray_time = 0.0;

  // Framing model of the accepted input
  int fm_frame = 0;
  int fm_line = 0;
  int fm_beat = 0;
  bit fm_open = 1'b0;
  bit fm_dropping = 1'b0;
  bit fm_long_seen = 1'b0;
  int epoch = 0;

  // Scoreboard
  int passes;
  int exp_ptr;
  int exp_frame;
  int exp_pass;
  bit discard;
  bit abort_request;
  bit sense_mode;
  int sense_mismatches = 0;
  bit classify_active;
  bit classify_reset = 1'b0;
  int classify_frame = 0;
  int classify_pass = 0;
  int classify_beat = 0;
  int classified_reset = 0;
  int classified_written = 0;

  // Sink
  int sink_stall;
  int long_stall_request;
  int drain_stalls = 0;
  int padding_stalls = 0;

  // Register port
  bit          ahb_lock;
  int          ahb_request;
  int          ahb_answer;
  bit          request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic  [2:0] request_size = 3'd2;
  int          request_mode;
  int          request_check = 0;
  logic [31:0] request_expected = '0;
  logic [31:0] answer_data = '0;
  int          answer_outcome = 0;
  int          master_state;
  int          master_cuts = 0;
  int          master_waits = 0;
  bit          master_error = 1'b0;
  realtime ahb_last_edge = 0.0;
  realtime ahb_address_time = 0.0;
  int first_parity = 0;
  bit first_done = 1'b0;
  int first_skipped = 0;
  logic [31:0] first_grid_index = '0;
  bit grid_rewrites = 1'b0;

  // Service and case runner
  int service_request;
  int service_answer;
  int runner_request;
  int runner_answer;
  int runner_command = 0;
  string runner_case = "";
  bit runner_tight = 1'b0;

  // Field helpers

  function automatic logic [31:0] frame_size_word(input logic [79:0] values);
    return {values[63:48], values[79:64]};
  endfunction

  function automatic logic [31:0] clamp_frame_size(input logic [31:0] word);
    int width, height;
    width = int'(word[10:0]) & ~3;
    height = int'(word[25:16]);
    if (width < 8) width = 8;
    if (width > 1024) width = 1024;
    if (height < 3) height = 3;
    if (height > 768) height = 768;
    return {6'b0, height[9:0], 5'b0, width[10:0]};
  endfunction

  function automatic logic [31:0] index_word(input int gx, input int gy);
    return {19'b0, gy[4:0], 2'b0, gx[5:0]};
  endfunction

  function automatic int tag_of(input int pass_index);
    return epoch * 4096 + pass_index;
  endfunction

  function automatic real edge_distance(input real t);
    real half, a, b;
    half = clk_period / 2.0;
    a = t / half;
    a = (a - $floor(a)) * half;
    if (half - a < a) a = half - a;
    half = hclk_period / 2.0;
    b = (t - hclk_phase) / half;
    b = (b - $floor(b)) * half;
    if (half - b < b) b = half - b;
    return a < b ? a : b;
  endfunction

  function automatic real reset_length();
    return 16.0 * clk_period > 4.0 * hclk_period ? 16.0 * clk_period : 4.0 * hclk_period;
  endfunction

  function automatic bit config_ready(input int frame);
    return reg_config_valid && reg_config == config_mem[frame];
  endfunction

  function automatic bit scoreboard_complete();
    return exp_pass >= passes;
  endfunction

  function automatic bit frame_in_progress();
    if (fm_open && fm_line < frame_lines[fm_frame]) return 1'b1;
    if (scoreboard_complete()) return 1'b0;
    return !(exp_pass == source_pass && exp_frame == next_sof_frame && exp_ptr == out_start[exp_frame]);
  endfunction

  // Case loading

  function automatic string case_file(input string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  task automatic need_file(input string name);
    int handle;
    handle = $fopen(case_file(name), "r");
    if (handle == 0) begin
      fail({"missing case file ", case_file(name)});
      stop_now();
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    int frame, width, height, beats;
    logic [31:0] size;
    case_name = name;
    need_file("count.hex");
    need_file("grid.hex");
    need_file("cfg.hex");
    need_file("status.hex");
    need_file("in.hex");
    need_file("out.hex");

    $readmemh(case_file("count.hex"), count_mem);
    in_count = int'(count_mem[0]);
    out_count = int'(count_mem[1]);
    frame_count = int'(count_mem[2]);
    if (in_count < 1 || in_count > MAX_BEATS || out_count < 1 || out_count > MAX_BEATS ||
        frame_count < 1 || frame_count > MAX_FRAMES) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      stop_now();
    end
    $readmemh(case_file("grid.hex"), grid_mem);
    $readmemh(case_file("cfg.hex"), config_mem, 0, frame_count - 1);
    $readmemh(case_file("in.hex"), in_mem, 0, in_count - 1);
    $readmemh(case_file("out.hex"), out_mem, 0, out_count - 1);

    // starts of frame
    frame = 0;
    for (int i = 0; i < in_count; i++) begin
      if (in_mem[i][65]) begin
        if (frame < MAX_FRAMES) in_sof[frame] = i;
        frame++;
      end
    end
    if (frame != frame_count) begin
      fail($sformatf("case %s: %0d starts of frame for %0d frames", name, frame, frame_count));
      stop_now();
    end

    // geometry of each frame from the expected output
    frame = -1;
    for (int i = 0; i < out_count; i++) begin
      if (out_mem[i][65]) begin
        frame++;
        if (frame >= frame_count) break;
        out_start[frame] = i;
        line_beats[frame] = 0;
      end
      if (frame < 0) break;
      if (out_mem[i][64] && line_beats[frame] == 0) line_beats[frame] = i - out_start[frame] + 1;
    end
    if (frame != frame_count - 1) begin
      fail($sformatf("case %s: expected output holds %0d frames", name, frame + 1));
      stop_now();
    end
    out_start[frame_count] = out_count;

    grid_last_column = 0;
    grid_last_row = 0;
    for (int f = 0; f < frame_count; f++) begin
      beats = out_start[f + 1] - out_start[f];
      if (line_beats[f] == 0 || beats % line_beats[f] != 0) begin
        fail($sformatf("case %s: frame %0d has ragged lines", name, f));
        stop_now();
      end
      frame_lines[f] = beats / line_beats[f];
      size = clamp_frame_size(frame_size_word(config_mem[f]));
      width = int'(size[10:0]);
      height = int'(size[25:16]);
      if (width != 4 * line_beats[f] || height != frame_lines[f])
        fail($sformatf("case %s: frame %0d is %0d x %0d, its configuration gives %0d x %0d",
                       name, f, 4 * line_beats[f], frame_lines[f], width, height));

      // grid points in use, one beyond on each side
      if (((width - 1) >> 5) + 2 > grid_last_column) grid_last_column = ((width - 1) >> 5) + 2;
      if (((height - 1) >> 5) + 2 > grid_last_row) grid_last_row = ((height - 1) >> 5) + 2;
    end
    if (grid_last_column > GRID_COLUMNS - 1) grid_last_column = GRID_COLUMNS - 1;
    if (grid_last_row > GRID_ROWS - 1) grid_last_row = GRID_ROWS - 1;

    for (int bank = 0; bank < 2; bank++)
      for (int i = 0; i < out_count; i++) lat_tag[bank][i] = -1;

    count_framing_errors();
    compare_status_file();
    $display("[%0t] case %s: %0d beats in, %0d out, %0d frames", $realtime, name, in_count, out_count,
             frame_count);
  endtask

  // Framing errors up to and including each frame
  task automatic count_framing_errors();
    int counts_so_far [0:3];
    int frame, line, beat;
    bit open, dropping, long_seen, user, last;
    for (int i = 0; i < 4; i++) counts_so_far[i] = 0;
    frame = -1;
    line = 0;
    beat = 0;
    open = 1'b0;
    dropping = 1'b0;
    long_seen = 1'b0;
    for (int i = 0; i < in_count; i++) begin
      user = in_mem[i][65];
      last = in_mem[i][64];
      if (user) begin
        if (open && line < frame_lines[frame]) counts_so_far[2]++;
        if (frame >= 0) status_mem[frame] = {counts_so_far[0][15:0], counts_so_far[1][15:0],
                                             counts_so_far[2][15:0], counts_so_far[3][15:0]};
        frame++;
        line = 0;
        beat = 0;
        open = 1'b1;
        dropping = 1'b0;
        long_seen = 1'b0;
      end else if (dropping) begin
        if (last) dropping = 1'b0;
        continue;
      end else if (!open || line >= frame_lines[frame]) begin
        if (!long_seen) counts_so_far[3]++;
        long_seen = 1'b1;
        continue;
      end
      beat++;
      if (last) begin
        if (beat < line_beats[frame]) counts_so_far[0]++;
        line++;
        beat = 0;
      end else if (beat == line_beats[frame]) begin
        counts_so_far[1]++;
        dropping = 1'b1;
        line++;
        beat = 0;
      end
    end
    status_mem[frame] = {counts_so_far[0][15:0], counts_so_far[1][15:0], counts_so_far[2][15:0],
                         counts_so_far[3][15:0]};
  endtask

  // status.hex holds either every frame's counts or only the totals of the stream
  task automatic compare_status_file();
    int handle, lines;
    string text;
    logic [63:0] word;
    handle = $fopen(case_file("status.hex"), "r");
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if ($sscanf(text, "%h", word) != 1) continue;
      if (lines < MAX_FRAMES) status_file[lines] = word;
      lines++;
    end
    $fclose(handle);
    if (lines == frame_count) begin
      for (int f = 0; f < frame_count; f++)
        if (status_file[f] !== status_mem[f])
          fail($sformatf("case %s: status.hex line %0d is %016h, the framing rules give %016h", case_name, f,
                         status_file[f], status_mem[f]));
    end else if (lines == 1) begin
      if (status_file[0] !== status_mem[frame_count - 1])
        fail($sformatf("case %s: status.hex totals %016h, the framing rules give %016h", case_name,
                       status_file[0], status_mem[frame_count - 1]));
    end else begin
      fail($sformatf("case %s: status.hex has %0d lines for %0d frames", case_name, lines, frame_count));
    end
  endtask

  // Clocks

  task automatic run_clocks();
    fork
      begin : core_clock
        realtime next_edge;
        next_edge = 0.0;
        forever begin
          next_edge = next_edge + clk_period / 2.0;
          #(next_edge - $realtime) clk = ~clk;
        end
      end
      begin : fabric_clock
        realtime next_edge;
        next_edge = hclk_phase;
        #(next_edge) hclk = 1'b1;
        forever begin
          next_edge = next_edge + hclk_period / 2.0;
          #(next_edge - $realtime) hclk = ~hclk;
        end
      end
    join_none
  endtask

  // Register port master

  // Ports change only in always blocks. Verilator resumes a timed initial block ahead of the
  // design's clocked blocks at the same edge, so a port written from there races the design.

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, input int mode, input int check, input logic [31:0] expected);
    wait (!ahb_lock);
    ahb_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_mode = mode;
    request_check = check;
    request_expected = expected;

    // between clock edges, so the address phase can go straight onto the bus
    if (mode == AT_ONCE) begin
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_hsize = size;
      master_cuts = fabric_resets;
      master_state = MASTER_ADDRESS;
    end
    ahb_request++;
    wait (ahb_answer == ahb_request);
    ahb_lock = 1'b0;
  endtask

  task automatic master_done();
    answer_data = ahb_hrdata;
    answer_outcome = ahb_hresp === 1'b1 ? ERROR : OKAY;
    if (fabric_resets != master_cuts) answer_outcome = CUT;
    else if (answer_outcome == ERROR && !master_error)
      fail($sformatf("ERROR response to 0x%03h without its first cycle", request_address));
    else if (!request_write && answer_outcome == OKAY && $isunknown(answer_data))
      fail($sformatf("read of 0x%03h returns unknown bits %08h", request_address, answer_data));
    case (request_check)
      CHECK_OKAY:
        if (answer_outcome != OKAY)
          fail($sformatf("write of %08h to 0x%03h: outcome %0d, expected OKAY", request_data, request_address,
                         answer_outcome));
      CHECK_READ:
        if (answer_outcome != OKAY)
          fail($sformatf("read of 0x%03h: outcome %0d, expected OKAY", request_address, answer_outcome));
        else if (answer_data !== request_expected)
          fail($sformatf("read of 0x%03h gives %08h, expected %08h", request_address, answer_data,
                         request_expected));
      CHECK_ERROR:
        if (answer_outcome != ERROR)
          fail($sformatf("%s of 0x%03h with size %0d: outcome %0d, expected ERROR",
                         request_write ? "write" : "read", request_address, request_size, answer_outcome));
      default: ;
    endcase
    ahb_last_edge = $realtime;
    progress++;
    ahb_answer = ahb_request;
  endtask

  task automatic master_step();
    case (master_state)
      MASTER_ADDRESS: begin
        if (ahb_hreadyout === 1'b1) begin
          ahb_address_time = $realtime;
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_hwrite <= 1'b0;
          ahb_hsize <= 3'd2;
          if (request_write) ahb_hwdata <= request_data;
          master_state = MASTER_DATA;
          master_error = 1'b0;
          master_waits = 0;
        end
      end
      MASTER_DATA: begin
        if (ahb_hreadyout === 1'b1) begin
          master_done();
          master_state = MASTER_IDLE;
        end else begin
          if (ahb_hresp === 1'b1) master_error = 1'b1;
          master_waits++;
          if (master_waits > 4000) begin
            fail($sformatf("transfer to 0x%03h never completes", request_address));
            stop_request = 1'b1;
          end
        end
      end
      default: ;
    endcase

    // a queued transfer waits until the port has left reset
    if (master_state == MASTER_IDLE && ahb_request != ahb_answer &&
        (request_mode == IN_RESET || (hresetn === 1'b1 && $realtime - fabric_release_time > hclk_period))) begin
      ahb_hsel <= 1'b1;
      ahb_haddr <= request_address;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= request_write;
      ahb_hsize <= request_size;
      master_cuts = fabric_resets;
      master_state = MASTER_ADDRESS;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output int outcome);
    transfer(1'b1, address, data, 3'd2, QUEUED, CHECK_NONE, 32'h0);
    outcome = answer_outcome;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output int outcome);
    transfer(1'b0, address, 32'h0, 3'd2, QUEUED, CHECK_NONE, 32'h0);
    data = answer_data;
    outcome = answer_outcome;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data, 3'd2, QUEUED, CHECK_OKAY, 32'h0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    transfer(1'b0, address, 32'h0, 3'd2, QUEUED, CHECK_READ, expected);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    transfer(write, address, 32'h0, size, QUEUED, CHECK_ERROR, 32'h0);
  endtask

  // Grid load

  task automatic grid_word(input int gx, input int gy, input logic [47:0] ray, input bit set_index,
                           output int outcome);
    if (set_index) expect_write(ADDR_GRID_INDEX, index_word(gx, gy));
    expect_write(ADDR_GRID_XY, ray[31:0]);
    reg_write(ADDR_GRID_Z, {16'b0, ray[47:32]}, outcome);
    grid_known[gy * GRID_COLUMNS + gx] = outcome == OKAY;
    grid_loaded[gy * GRID_COLUMNS + gx] = ray;
  endtask

  task automatic grid_point(input int gx, input int gy, input logic [47:0] ray);
    int outcome;
    for (int attempt = 0; attempt < 4; attempt++) begin
      grid_word(gx, gy, ray, 1'b1, outcome);
      if (outcome == OKAY) return;
    end
    fail($sformatf("grid point (%0d, %0d) not stored after four attempts", gx, gy));
  endtask

  task automatic load_grid(input int last_column, input int last_row, input bit check_index);
    int outcome, point, next_x, next_y;
    bit same;
    same = 1'b1;
    for (int gy = 0; gy <= last_row; gy++)
      for (int gx = 0; gx <= last_column; gx++) begin
        point = gy * GRID_COLUMNS + gx;
        if (!grid_known[point] || grid_loaded[point] !== grid_mem[point]) same = 1'b0;
      end
    if (same && !check_index) return;

    for (int gy = 0; gy <= last_row; gy++) begin
      if (gy == 0 || last_column != GRID_COLUMNS - 1) expect_write(ADDR_GRID_INDEX, index_word(0, gy));
      for (int gx = 0; gx <= last_column; gx++) begin
        point = gy * GRID_COLUMNS + gx;
        grid_word(gx, gy, grid_mem[point], 1'b0, outcome);
        if (outcome != OKAY) fail($sformatf("grid write of (%0d, %0d): outcome %0d", gx, gy, outcome));
      end
      if (check_index) begin
        next_x = last_column == GRID_COLUMNS - 1 ? 0 : last_column + 1;
        next_y = last_column == GRID_COLUMNS - 1 ? (gy == GRID_ROWS - 1 ? 0 : gy + 1) : gy;
        expect_read(ADDR_GRID_INDEX, index_word(next_x, next_y));
      end
    end
    $display("[%0t] grid loaded, %0d x %0d points", $realtime, last_column + 1, last_row + 1);
  endtask

  // Configuration

  task automatic config_field(input logic [11:0] address, input logic [31:0] data);
    int outcome;
    reg_write(address, data, outcome);
    if (outcome == ERROR) fail($sformatf("configuration write to 0x%03h ends with ERROR", address));
  endtask

  task automatic write_config(input logic [79:0] values);
    logic [79:0] old;
    bit all;
    int cuts;
    old = reg_config;
    all = !reg_config_valid;
    cuts = fabric_resets;
    reg_config_valid = 1'b0;

    // FRAME_SIZE goes last, so that a frame of the new size has every new threshold
    if (all || values[47:32] != old[47:32]) config_field(ADDR_COS2, {16'b0, values[47:32]});
    if (all || values[31:16] != old[31:16]) config_field(ADDR_TAU, {16'b0, values[31:16]});
    if (all || values[15:0] != old[15:0]) config_field(ADDR_MIN_SUPPORT, {16'b0, values[15:0]});
    if (all || values[79:48] != old[79:48]) config_field(ADDR_FRAME_SIZE, frame_size_word(values));
    if (fabric_resets != cuts) begin
      reg_config_valid = 1'b0;
      return;
    end
    reg_config = values;
    reg_config_valid = 1'b1;

    expect_read(ADDR_FRAME_SIZE, clamp_frame_size(frame_size_word(values)));
    expect_read(ADDR_COS2, {16'b0, values[47:32]});
    expect_read(ADDR_TAU, {16'b0, values[31:16]});
    expect_read(ADDR_MIN_SUPPORT, {28'b0, values[3:0]});
  endtask

  // Counters and STATUS

  task automatic read_counters();
    logic [31:0] line_word, frame_word, count_word;
    int outcome [0:3];
    reg_read(ADDR_LINE_ERRORS, line_word, outcome[0]);
    reg_read(ADDR_FRAME_ERRORS, frame_word, outcome[1]);
    reg_read(ADDR_FRAME_COUNT, count_word, outcome[2]);
    reg_read(ADDR_STATUS, status_word, outcome[3]);
    for (int i = 0; i < 4; i++)
      if (outcome[i] != OKAY) fail($sformatf("counter read %0d: outcome %0d", i, outcome[i]));
    counts[0] = int'(line_word[15:0]);
    counts[1] = int'(line_word[31:16]);
    counts[2] = int'(frame_word[15:0]);
    counts[3] = int'(frame_word[31:16]);
    counts[4] = int'(count_word[15:0]);
  endtask

  task automatic clear_counters();
    expect_write(ADDR_LINE_ERRORS, 32'h0);
    expect_write(ADDR_FRAME_ERRORS, 32'h0);
    expect_write(ADDR_FRAME_COUNT, 32'h0);
    expect_write(ADDR_STATUS, 32'h0000_000F);
    expect_read(ADDR_LINE_ERRORS, 32'h0);
    expect_read(ADDR_FRAME_ERRORS, 32'h0);
    expect_read(ADDR_FRAME_COUNT, 32'h0);
    for (int k = 0; k < KINDS; k++) begin
      base_low[k] = -events[k];
      base_high[k] = -events[k];
    end
    for (int k = 0; k < 4; k++) sticky_base[k] = 0;
    uncertain = 1'b0;
  endtask

  task automatic check_status(input bit active);
    logic [31:0] expected;
    expected = '0;
    for (int i = 0; i < 4; i++) expected[i] = counts[i] != sticky_base[i];
    expected[8] = active;
    if (status_word !== expected)
      fail($sformatf("STATUS reads %08h, expected %08h", status_word, expected));
  endtask

  task automatic settle();
    repeat (SETTLE_HCLK) @(posedge hclk);
  endtask

  task automatic check_counters(input bit active);
    int value;
    string names [0:KINDS-1];
    names[0] = "short-line";
    names[1] = "long-line";
    names[2] = "short-frame";
    names[3] = "long-frame";
    names[4] = "frame";
    settle();
    read_counters();
    for (int k = 0; k < KINDS; k++) begin
      value = counts[k] - events[k];
      if (value < base_low[k] || value > base_high[k]) begin
        if (base_low[k] == base_high[k])
          fail($sformatf("%s count is %0d, expected %0d", names[k], counts[k], events[k] + base_low[k]));
        else
          fail($sformatf("%s count is %0d after a reset, expected %0d to %0d", names[k], counts[k],
                         events[k] + base_low[k], events[k] + base_high[k]));
      end
      base_low[k] = value;
      base_high[k] = value;
    end

    // after a reset the sticky bits start again from here
    if (uncertain) begin
      expect_write(ADDR_STATUS, 32'h0000_000F);
      for (int k = 0; k < 4; k++) sticky_base[k] = counts[k];
      uncertain = 1'b0;
      if (status_word[8] !== active)
        fail($sformatf("STATUS.FRAME_ACTIVE is %0b, expected %0b", status_word[8], active));
    end else begin
      check_status(active);
    end
  endtask

  // Check point after an accepted start of frame, with the source held
  task automatic check_point();
    check_counters(1'b1);
    source_paused = 1'b0;
    if (grid_rewrites) rewrite_grid();
  endtask

  // Same rays again while a frame runs, in a scrambled order
  task automatic rewrite_grid();
    int order [0:63];
    int count, swap, other, point;
    count = 0;
    for (int gy = 0; gy <= grid_last_row && count < 64; gy++)
      for (int gx = 0; gx <= grid_last_column && count < 64; gx++) begin
        order[count] = gy * GRID_COLUMNS + gx;
        count++;
      end
    for (int i = count - 1; i > 0; i--) begin
      other = main_random(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < count; i++) begin
      point = order[i];
      grid_point(point % GRID_COLUMNS, point / GRID_COLUMNS, grid_mem[point]);
    end
  endtask

  // Frame service: configuration, check points and aborts. Long tasks run in server processes
  // behind small stubs, because Verilator copies a task into every place that calls it.

  task automatic serve_once();
    service_request++;
    wait (service_answer == service_request);
  endtask

  task automatic frame_service();
    forever begin
      wait (service_request != service_answer);
      if (abort_request) begin
        abort_request = 1'b0;
        $display("[%0t] core reset to end a frame that took the reset configuration", $realtime);
        reset_pulse(1'b1, 1'b0, FIRST_NONE, 1'b0);
      end else if (source_on && !source_done && !sof_pending && next_sof_frame < frame_count &&
                   !config_ready(next_sof_frame)) begin
        write_config(config_mem[next_sof_frame]);
      end else if (source_paused) begin
        check_point();
      end else begin
        @(posedge clk);
      end
      service_answer = service_request;
    end
  endtask

  task automatic serve_until_done();
    while (!(scoreboard_complete() && source_done && !abort_request)) serve_once();
  endtask

  task automatic add_passes(input int count);
    passes += count;
    if (source_done) begin
      source_done = 1'b0;
      source_pass++;
      source_ptr = in_sof[0];
      next_sof_frame = 0;
    end
  endtask

  task automatic wait_quiet();
    while (quiet_cycles < WAKE_IDLE + 8) serve_once();
  endtask

  // Case runner

  task automatic runner(input int command, input string name, input bit tight);
    runner_command = command;
    runner_case = name;
    runner_tight = tight;
    runner_request++;
    wait (runner_answer == runner_request);
  endtask

  task automatic start_case(input string name, input bit tight);
    runner(RUN_START, name, tight);
  endtask

  task automatic run_case(input string name, input bit tight);
    runner(RUN_WHOLE, name, tight);
  endtask

  task automatic final_check();
    runner(RUN_FINAL, "", 1'b0);
  endtask

  task automatic check_last_frame();
    if (uncertain) fail("a reset came after the last start of frame, so the counters are checked within bounds");
    check_counters(1'b0);
  endtask

  task automatic set_up_case(input string name, input bit tight);
    if (presenting || sof_pending) fail("a case starts while a beat is still offered");
    load_case(name);
    source_tight = tight;
    source_paused = 1'b0;
    source_done = 1'b0;
    source_ptr = 0;
    source_pass = 0;
    source_gap = 0;
    next_sof_frame = 0;
    fm_open = 1'b0;
    fm_dropping = 1'b0;
    passes = 1;
    exp_ptr = 0;
    exp_frame = 0;
    exp_pass = 0;
    epoch++;
    load_grid(grid_last_column, grid_last_row, 1'b0);
    write_config(config_mem[0]);
    clear_counters();
    wait_quiet();
  endtask

  task automatic case_runner();
    forever begin
      wait (runner_request != runner_answer);
      case (runner_command)
        RUN_START: set_up_case(runner_case, runner_tight);
        RUN_WHOLE: begin
          set_up_case(runner_case, runner_tight);
          source_on = 1'b1;
          serve_until_done();
          check_last_frame();
          source_on = 1'b0;
          $display("[%0t] case %s done", $realtime, runner_case);
        end
        default: check_last_frame();
      endcase
      runner_answer = runner_request;
    end
  endtask

  task automatic count_event(input int kind);
    events[kind]++;
    event_times[kind][event_next[kind]] = $realtime;
    event_next[kind] = (event_next[kind] + 1) % RING;
  endtask

  // Input bookkeeping: framing model, events and latency records
  task automatic note_input(input bit user, input bit last, input int stall_mark);
    int position, bank;
    if (user) begin
      if (fm_open && fm_line < frame_lines[fm_frame]) count_event(2);
      count_event(4);
      fm_frame = next_sof_frame;
      fm_line = 0;
      fm_beat = 0;
      fm_open = 1'b1;
      fm_dropping = 1'b0;
      fm_long_seen = 1'b0;
    end else if (fm_dropping) begin
      if (last) fm_dropping = 1'b0;
      return;
    end else if (!fm_open || fm_line >= frame_lines[fm_frame]) begin
      if (!fm_long_seen) count_event(3);
      fm_long_seen = 1'b1;
      return;
    end

    bank = source_pass & 1;
    position = out_start[fm_frame] + fm_line * line_beats[fm_frame] + fm_beat;
    lat_cycle[bank][position] = cycle;
    lat_stall[bank][position] = stall_mark;
    lat_tag[bank][position] = tag_of(source_pass);
    fm_beat++;
    if (last || fm_beat == line_beats[fm_frame]) begin
      if (last && fm_beat < line_beats[fm_frame]) begin
        count_event(0);
        if (long_stall > 0) begin
          long_stall_request = long_stall;
          padding_stalls++;
        end
      end
      if (!last) count_event(1);
      fm_dropping = !last;
      fm_line++;
      fm_beat = 0;
      if (fm_line == frame_lines[fm_frame] && line_beats[fm_frame] == 256 && long_stall > 0) begin
        long_stall_request = long_stall;
        drain_stalls++;
      end
    end
  endtask

  // Source
  task automatic source_step(input bit moved);
    logic [67:0] beat;
    if (moved && presenting_stray) begin
      presenting_stray = 1'b0;
      presenting = 1'b0;
      stray_request = 1'b0;
      stray_time = $realtime;
      progress++;
    end else if (moved) begin
      if (s_axis_tuser) begin
        sof_pending = 1'b0;
        sof_accept_time = $realtime;
        next_sof_frame++;
        if (!source_tight) source_paused = 1'b1;
      end
      if (first_input_cycle < 0) first_input_cycle = cycle;
      progress++;
      source_ptr++;
      if (source_ptr == in_count) begin
        if (source_pass + 1 < passes) begin
          source_pass++;
          source_ptr = in_sof[0];
          next_sof_frame = 0;
        end else begin
          source_done = 1'b1;
        end
      end
      presenting = 1'b0;
    end
    if (presenting) return;

    if (source_gap > 0) begin
      source_gap--;
    end else if (source_on && !source_done && !source_paused) begin
      beat = in_mem[source_ptr];

      // a beat after a complete frame is dropped as a long frame, and only the counter sees it
      if (beat[65] && stray_request && fm_open && fm_line >= frame_lines[fm_frame]) begin
        s_axis_tdata <= 64'b0;
        s_axis_tlast <= 1'b1;
        s_axis_tuser <= 1'b0;
        s_axis_tvalid <= 1'b1;
        presenting = 1'b1;
        presenting_stray = 1'b1;
        return;
      end
      if (beat[65] && (sof_hold || !config_ready(next_sof_frame))) begin
        // start of frame waits for its configuration
      end else if (gap_percent > 0 && source_random(100) < gap_percent) begin
        source_gap = source_random(64) == 0 ? 100 + source_random(500) : source_random(6);
      end else begin
        s_axis_tdata <= beat[63:0];
        s_axis_tlast <= beat[64];
        s_axis_tuser <= beat[65];
        s_axis_tvalid <= 1'b1;
        presenting = 1'b1;
        if (quiet_cycles >= WAKE_IDLE && !frame_in_progress()) begin
          wake_cycle = cycle + 1;
          wake_checks++;
        end
        if (beat[65]) begin
          sof_pending = 1'b1;
          sof_present_time = $realtime;
          if (fm_open && fm_line < frame_lines[fm_frame] && long_stall > 0) begin
            long_stall_request = long_stall;
            padding_stalls++;
          end
        end
        return;
      end
    end
    s_axis_tvalid <= 1'b0;
  endtask

  // Sink
  task automatic sink_step();
    if (long_stall_request > 0) begin
      sink_stall = long_stall_request;
      long_stall_request = 0;
    end
    if (sink_stall > 0) begin
      sink_stall--;
      m_axis_tready <= 1'b0;
    end else if (stall_percent > 0 && sink_random(100) < stall_percent) begin
      sink_stall = sink_random(64) == 0 ? 20 + sink_random(100) : sink_random(6);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  endtask

  // Scoreboard
  task automatic check_output(input logic [63:0] data, input logic [8:0] user, input bit last,
                              input int stalls_before);
    logic [75:0] expected;
    int local_beat, line, beat, width, height, position, bank, latency, x;
    bit wrong;
    last_output_cycle = cycle;
    progress++;
    if (discard) return;
    if (scoreboard_complete()) begin
      fail($sformatf("output beat %016h after the last expected one", data));
      return;
    end
    expected = out_mem[exp_ptr];
    local_beat = exp_ptr - out_start[exp_frame];
    line = local_beat / line_beats[exp_frame];
    beat = local_beat % line_beats[exp_frame];

    // a frame whose snapshot may have met a fabric reset
    if (classify_active && exp_frame == classify_frame && exp_pass == classify_pass) begin
      if (classify_reset) begin
        classify_beat++;
        if (data !== 64'b0 || user !== 9'h1FE || last !== (classify_beat == RESET_LINE_BEATS - 1))
          fail($sformatf("beat %0d of the first line at the reset width: user %03h last %0b data %016h",
                         classify_beat, user, last, data));
        if (classify_beat == RESET_LINE_BEATS - 1) begin
          classify_active = 1'b0;
          classify_reset = 1'b0;
          discard = 1'b1;
          abort_request = 1'b1;
        end
        return;
      end
      if (line == 0 && beat == line_beats[exp_frame] - 1 && last === 1'b0) begin
        if (data !== expected[63:0] || user !== expected[73:65])
          fail($sformatf("first line of pass %0d frame %0d differs before its end", exp_pass, exp_frame));
        $display("[%0t] frame %0d took the reset configuration", $realtime, exp_frame);

        // its lines are framed at the reset width, which the framing model does not follow
        for (int k = 0; k < KINDS; k++) begin
          base_low[k] = -(1 << 20);
          base_high[k] = 1 << 20;
        end
        uncertain = 1'b1;
        classify_reset = 1'b1;
        classify_beat = beat;
        classified_reset++;
        return;
      end
      if (line > 0 || beat == line_beats[exp_frame] - 1) begin
        classify_active = 1'b0;
        classified_written++;
      end
    end

    wrong = data !== expected[63:0] || user !== expected[73:65] || last !== expected[64];
    if (sense_mode && wrong && user[0] === expected[65] && last === expected[64]) begin
      sense_mismatches++;
    end else if (wrong) begin
      fail($sformatf("pass %0d frame %0d line %0d beat %0d: got user %03h last %0b data %016h, expected user %03h last %0b data %016h",
                     exp_pass, exp_frame, line, beat, user, last, data, expected[73:65], expected[64],
                     expected[63:0]));
    end

    // latency of interior pixels
    width = 4 * line_beats[exp_frame];
    height = frame_lines[exp_frame];
    if (line >= 1 && line <= height - 2) begin
      bank = exp_pass & 1;
      for (int k = 0; k < 4; k++) begin
        x = 4 * beat + k;
        if (x >= 1 && x <= width - 2) begin
          position = out_start[exp_frame] + (line + 1) * line_beats[exp_frame] + (x + 1) / 4;
          if (lat_tag[bank][position] == tag_of(exp_pass)) begin
            latency = cycle - lat_cycle[bank][position] - (stalls_before - lat_stall[bank][position]);
            latency_checks++;
            if (latency > latency_max) latency_max = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("latency of pixel (%0d, %0d) in frame %0d is %0d cycles", x, line, exp_frame,
                             latency));
          end
        end
      end
    end

    exp_ptr++;
    if (exp_ptr == out_start[exp_frame + 1]) begin
      exp_frame++;
      if (exp_frame == frame_count) begin
        exp_frame = 0;
        exp_ptr = 0;
        exp_pass++;
      end
    end
  endtask

  // Every clk edge, in a fixed order
  always @(posedge clk) begin : clk_edge
    bit moved_in, moved_out;
    int stalls_before;
    cycle++;

    // reset windows and unknown outputs
    if (rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
    if (core_low_edges >= 3) core_armed = 1'b1;
    moved_in = core_armed && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    moved_out = core_armed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    if (core_low_edges >= 3 || (core_high_edges == 1 && core_resets > 0)) begin
      if (s_axis_tready === 1'b1) fail("s_axis_tready is high while the core is in reset");
      if (m_axis_tvalid === 1'b1) fail("m_axis_tvalid is high while the core is in reset");
    end
    if (x_armed && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
      if (unknown_stream == 0)
        fail($sformatf("unknown stream control output: tready %b tvalid %b tlast %b tuser %b", s_axis_tready,
                       m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      unknown_stream++;
    end

    // stalls of the outside
    stalls_before = stall_count;
    if (s_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1) stall_count++;
    if (s_axis_tvalid === 1'b1 || m_axis_tvalid === 1'b1) quiet_cycles = 0;
    else quiet_cycles++;

    if (cycle == wake_cycle && moved_in) fail("a beat is accepted in its first cycle after idle");

    if (moved_out) check_output(m_axis_tdata, m_axis_tuser, m_axis_tlast, stalls_before);
    if (moved_in) note_input(s_axis_tuser, s_axis_tlast, stall_count);
    source_step(moved_in);
    sink_step();

    // watchdog
    if (progress != progress_seen) begin
      progress_seen = progress;
      progress_idle = 0;
    end else begin
      progress_idle++;
    end
    if (progress_idle > WATCHDOG_CYCLES || cycle > MAX_CYCLES) begin
      fail($sformatf("no progress: %0d of %0d beats in, %0d out, pass %0d of %0d", source_ptr, in_count, exp_ptr,
                     exp_pass, passes));
      stop_request = 1'b1;
    end
  end

  always @(posedge hclk) begin : hclk_edge
    if (hresetn) begin
      fabric_high_edges++;
      fabric_low_edges = 0;
    end else begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end
    if (fabric_low_edges >= 3) fabric_armed = 1'b1;
    if (fabric_armed && (fabric_low_edges >= 3 || (fabric_high_edges <= 2 && hresetn))) begin
      if (ahb_hreadyout === 1'b0 || ahb_hresp === 1'b1)
        fail($sformatf("register port answers while in reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (x_armed && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (unknown_port == 0)
        fail($sformatf("unknown register port output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      unknown_port++;
    end

    master_step();
  end

  // Resets

  task automatic restart_after_core_reset();
    logic [67:0] beat;
    epoch++;
    discard = 1'b0;
    abort_request = 1'b0;
    classify_active = 1'b0;
    classify_reset = 1'b0;
    source_paused = 1'b0;
    source_gap = 0;
    sof_pending = 1'b0;
    presenting_stray = 1'b0;
    stray_request = 1'b0;
    fm_open = 1'b0;
    fm_dropping = 1'b0;
    fm_long_seen = 1'b0;
    if (scoreboard_complete()) begin
      s_axis_tvalid = 1'b0;
      presenting = 1'b0;
      return;
    end

    // every frame from the first one not fully received is sent again
    exp_ptr = out_start[exp_frame];
    source_pass = exp_pass;
    source_ptr = in_sof[exp_frame];
    next_sof_frame = exp_frame;
    source_done = 1'b0;
    beat = in_mem[source_ptr];
    if (source_on && !sof_hold && config_ready(next_sof_frame)) begin
      s_axis_tdata = beat[63:0];
      s_axis_tlast = beat[64];
      s_axis_tuser = beat[65];
      s_axis_tvalid = 1'b1;
      presenting = 1'b1;
      sof_pending = 1'b1;
      sof_present_time = $realtime;
    end else begin
      s_axis_tvalid = 1'b0;
      presenting = 1'b0;
    end
  endtask

  // events that may not have reached the counters when a reset starts
  task automatic events_settled();
    int recent;
    for (int k = 0; k < KINDS; k++) begin
      recent = 0;
      for (int i = 0; i < RING; i++)
        if (event_times[k][i] >= $realtime - EVENT_BEFORE) recent++;
      settled_events[k] = events[k] - recent;
    end
  endtask

  // After a reset, events up to a little after its end may be lost
  task automatic widen_bounds(input bit fabric);
    #(EVENT_AFTER);
    for (int k = 0; k < KINDS; k++) begin
      if (fabric) begin
        base_low[k] = -events[k];
        base_high[k] = -settled_events[k];
      end else begin
        base_low[k] = base_low[k] - (events[k] - settled_events[k]);
      end
    end
  endtask

  task automatic fabric_asserted(input bit with_core);
    logic [79:0] values;
    reg_config = RESET_CONFIG;
    reg_config_valid = 1'b1;
    if (with_core || !sof_pending) return;

    // the snapshot of this frame may be cancelled, so either configuration can follow
    values = config_mem[next_sof_frame];
    if (values == RESET_CONFIG) return;
    if (clamp_frame_size(frame_size_word(values)) == clamp_frame_size(frame_size_word(RESET_CONFIG))) begin
      fail("a frame of the reset size met a fabric reset in its snapshot, so its configuration can't be told");
      return;
    end
    classify_active = 1'b1;
    classify_reset = 1'b0;
    classify_frame = next_sof_frame;
    classify_pass = source_pass;
  endtask

  task automatic first_access(input bit fabric, input int first);
    first_done = 1'b0;
    if (first == FIRST_NONE) return;

    // a grid write that the reset ends with ERROR can still be in its data phase
    if (ahb_lock) begin
      first_skipped++;
      return;
    end
    first_done = 1'b1;
    if (fabric) begin
      // the port is still in reset for this transfer, so it has no effect
      first_parity++;
      if (first_parity % 2 == 0) begin
        transfer(1'b0, ADDR_ID, 32'h0, 3'd2, AT_ONCE, CHECK_READ, 32'h0);
      end else begin
        transfer(1'b1, ADDR_TAU, 32'h0000_0BAD, 3'd2, AT_ONCE, CHECK_OKAY, 32'h0);
      end
      expect_read(ADDR_ID, ID_VALUE);
      expect_read(ADDR_TAU, {16'b0, RESET_CONFIG[31:16]});
      expect_read(ADDR_COS2, {16'b0, RESET_CONFIG[47:32]});
      expect_read(ADDR_FRAME_SIZE, frame_size_word(RESET_CONFIG));
      expect_read(ADDR_GRID_INDEX, 32'h0);
    end else if (first == FIRST_GRID) begin
      transfer(1'b1, ADDR_GRID_INDEX, first_grid_index, 3'd2, AT_ONCE, CHECK_OKAY, 32'h0);
    end else begin
      transfer(1'b0, ADDR_TAU, 32'h0, 3'd2, AT_ONCE, reg_config_valid ? CHECK_READ : CHECK_OKAY,
               {16'b0, reg_config[31:16]});
    end
  endtask

  task automatic mid_reset_traffic(input bit fabric);
    transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, QUEUED, CHECK_NONE, 32'h0);
    if (fabric) transfer(1'b1, ADDR_COS2, 32'h0000_5A5A, 3'd2, IN_RESET, CHECK_NONE, 32'h0);
    else transfer(1'b0, ADDR_ID, 32'h0, 3'd2, IN_RESET, CHECK_READ, ID_VALUE);
  endtask

  // One pulse of exactly the minimum length, with both ends clear of every clock edge
  task automatic reset_pulse(input bit core, input bit fabric, input int first, input bit traffic);
    realtime start, length;
    length = reset_length();
    start = $realtime + (traffic ? 2.0 * hclk_period : 0.0);
    while (edge_distance(start) < EDGE_MARGIN || edge_distance(start + length) < EDGE_MARGIN)
      start = start + 0.013;
    fork
      begin
        #(start - $realtime);
        events_settled();
        uncertain = 1'b1;
        if (fabric) begin
          hresetn = 1'b0;
          fabric_resets++;
          fabric_asserted(core);
        end
        if (core) begin
          rst_n = 1'b0;
          core_resets++;
        end
        #(length);
        if (core) begin
          restart_after_core_reset();
          rst_n = 1'b1;
        end
        if (fabric) begin
          hresetn = 1'b1;
          fabric_release_time = $realtime;
        end
      end
      if (traffic) mid_reset_traffic(fabric);
    join
    if ($realtime > start + length + 0.002) fail("traffic during the reset outlasted it");
    fork
      widen_bounds(fabric);
    join_none
    first_access(fabric, first);
  endtask

  // Tests

  task automatic run_workload();
    run_case("workload", 1'b1);
    repeat (300) @(posedge clk);
    $display("FIGURE frame_cycles %0d", last_output_cycle - first_input_cycle);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic run_backpressure();
    run_case("b2b", 1'b0);
    run_case("framing", 1'b0);
    if (drain_stalls == 0) fail("no long stall across a 1024-wide drain");
    if (padding_stalls == 0) fail("no long stall across a padded frame");
  endtask

  task automatic run_grid();
    load_case("geometry");
    load_grid(GRID_COLUMNS - 1, GRID_ROWS - 1, 1'b1);
    grid_rewrites = 1'b1;
    run_case("geometry", 1'b0);
    grid_rewrites = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] word, expected;
    logic [31:0] patterns [0:3];
    logic [31:0] sizes [0:7];
    logic [11:0] unmapped [0:5];
    int outcome;

    load_case("small");

    // reset values
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_FRAME_SIZE, frame_size_word(RESET_CONFIG));
    expect_read(ADDR_COS2, 32'd1976);
    expect_read(ADDR_TAU, 32'd64);
    expect_read(ADDR_MIN_SUPPORT, 32'd2);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_LINE_ERRORS, 32'h0);
    expect_read(ADDR_FRAME_ERRORS, 32'h0);
    expect_read(ADDR_FRAME_COUNT, 32'h0);
    expect_read(ADDR_GRID_INDEX, 32'h0);
    expect_read(ADDR_GRID_XY, 32'h0);
    expect_read(ADDR_GRID_Z, 32'h0);

    // unmapped addresses
    unmapped[0] = 12'h024;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h02C;
    unmapped[3] = 12'h03C;
    unmapped[4] = 12'h400;
    unmapped[5] = 12'hFFC;
    for (int i = 0; i < 6; i++) begin
      expect_write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'h0);
    end
    expect_read(ADDR_TAU, 32'd64);

    // read and write, every bit both ways
    // Each pattern goes to all the RW registers before any is read back, so that a register that
    // loses a bit on another register's write is seen.
    patterns[0] = 32'h5555_AAAA;
    patterns[1] = 32'hAAAA_5555;
    patterns[2] = 32'hFFFF_FFFF;
    patterns[3] = 32'h0000_0000;
    for (int i = 0; i < 4; i++) begin
      word = patterns[i];
      expect_write(ADDR_GRID_XY, word);
      expect_write(ADDR_FRAME_SIZE, word);
      expect_write(ADDR_COS2, word);
      expect_write(ADDR_TAU, word);
      expect_write(ADDR_MIN_SUPPORT, word);
      expect_write(ADDR_GRID_INDEX, word);
      expect_read(ADDR_GRID_XY, word);
      expect_read(ADDR_FRAME_SIZE, clamp_frame_size(word));
      expect_read(ADDR_COS2, {16'b0, word[15:0]});
      expect_read(ADDR_TAU, {16'b0, word[15:0]});
      expect_read(ADDR_MIN_SUPPORT, {28'b0, word[3:0]});
      expect_read(ADDR_GRID_INDEX, {19'b0, word[12:8], 2'b0, word[5:0]});

      // GRID_Z through a grid write to a point that no case of this run uses
      grid_word(5, 3, {word[15:0], word}, 1'b1, outcome);
      if (outcome != OKAY) fail($sformatf("grid write of pattern %08h: outcome %0d", word, outcome));
      expect_read(ADDR_GRID_Z, {16'b0, word[15:0]});
      expect_read(ADDR_GRID_XY, word);
      expect_read(ADDR_GRID_INDEX, index_word(6, 3));
    end

    // FRAME_SIZE clamping
    sizes[0] = 32'h0000_0000;
    sizes[1] = 32'hFFFF_FFFF;
    sizes[2] = 32'h0005_000D;
    sizes[3] = 32'h0301_0403;
    sizes[4] = 32'h0002_0009;
    sizes[5] = 32'h01E0_0280;
    sizes[6] = 32'hFC03_F80B;
    sizes[7] = 32'h0300_0400;
    for (int i = 0; i < 8; i++) begin
      expect_write(ADDR_FRAME_SIZE, sizes[i]);
      expect_read(ADDR_FRAME_SIZE, clamp_frame_size(sizes[i]));
    end
    reg_config_valid = 1'b0;

    // sizes other than word
    expect_write(ADDR_TAU, 32'd64);
    expect_error(1'b1, ADDR_TAU, 3'd0);
    expect_error(1'b1, ADDR_TAU, 3'd1);
    expect_error(1'b1, ADDR_TAU, 3'd3);
    expect_error(1'b0, ADDR_ID, 3'd0);
    expect_error(1'b0, ADDR_ID, 3'd1);
    expect_read(ADDR_TAU, 32'd64);

    // GRID_Z and the index wrap
    expect_write(ADDR_GRID_INDEX, index_word(32, 24));
    expect_write(ADDR_GRID_XY, grid_mem[GRID_COLUMNS * GRID_ROWS - 1][31:0]);
    expect_write(ADDR_GRID_Z, {16'b0, grid_mem[GRID_COLUMNS * GRID_ROWS - 1][47:32]});
    expect_read(ADDR_GRID_Z, {16'b0, grid_mem[GRID_COLUMNS * GRID_ROWS - 1][47:32]});
    expect_read(ADDR_GRID_INDEX, 32'h0);
    expect_read(ADDR_STATUS, 32'h0);

    // GRID_Z of another size
    expect_write(ADDR_GRID_INDEX, index_word(5, 3));
    expect_error(1'b1, ADDR_GRID_Z, 3'd1);
    expect_read(ADDR_GRID_INDEX, index_word(5, 3));

    // grid, then out-of-range points with zero rays, which must land nowhere
    load_grid(grid_last_column, grid_last_row, 1'b0);
    expect_write(ADDR_GRID_XY, 32'h0);
    expect_write(ADDR_GRID_INDEX, index_word(33, 0));
    expect_error(1'b1, ADDR_GRID_Z, 3'd2);
    expect_write(ADDR_GRID_INDEX, index_word(34, 0));
    expect_error(1'b1, ADDR_GRID_Z, 3'd2);
    expect_write(ADDR_GRID_INDEX, index_word(0, 25));
    expect_error(1'b1, ADDR_GRID_Z, 3'd2);
    expect_write(ADDR_GRID_INDEX, index_word(63, 31));
    expect_error(1'b1, ADDR_GRID_Z, 3'd2);

    // frame after a long idle
    repeat (2000) @(posedge clk);
    start_case("small", 1'b0);
    source_on = 1'b1;
    while (source_ptr < in_count / 2) serve_once();
    source_gap = 600;
    serve_until_done();
    final_check();
    source_on = 1'b0;
    if (wake_checks == 0) fail("no start of frame came after a long idle");

    // W1C and counter clears
    run_case("framing", 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_000F);
    expect_write(ADDR_STATUS, 32'h0000_0001);
    expect_read(ADDR_STATUS, 32'h0000_000E);
    expect_write(ADDR_STATUS, 32'h0000_0000);
    expect_read(ADDR_STATUS, 32'h0000_000E);
    expect_write(ADDR_STATUS, 32'h0000_0306);
    expect_read(ADDR_STATUS, 32'h0000_0008);
    expect_write(ADDR_STATUS, 32'h0000_0008);
    expect_read(ADDR_STATUS, 32'h0000_0000);
    word = status_mem[frame_count - 1][63:32];
    expect_read(ADDR_LINE_ERRORS, {word[15:0], word[31:16]});
    word = status_mem[frame_count - 1][31:0];
    expected = {word[15:0], word[31:16]};
    expect_write(ADDR_LINE_ERRORS, 32'h1234_5678);
    expect_read(ADDR_LINE_ERRORS, 32'h0);
    expect_read(ADDR_FRAME_ERRORS, expected);
    expect_write(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF);
    expect_read(ADDR_FRAME_ERRORS, 32'h0);
    expect_read(ADDR_FRAME_COUNT, frame_count);
    expect_write(ADDR_FRAME_COUNT, 32'h1);
    expect_read(ADDR_FRAME_COUNT, 32'h0);

    // clean frame after the clears
    run_case("small", 1'b0);
  endtask

  // Grid words with a reset in every cycle of their handshake
  task automatic sweep_grid_handshake();
    int span, outcome, trial_outcome, number, p, q, r;
    int points [0:3];
    int tally [0:2][0:2];
    realtime stamp;
    bit core, fabric;
    for (int i = 0; i < 4; i++) points[i] = (i / 2) * GRID_COLUMNS + (i % 2);
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++) tally[i][j] = 0;

    // length of an undisturbed handshake
    expect_write(ADDR_GRID_INDEX, index_word(0, 0));
    expect_write(ADDR_GRID_XY, grid_mem[0][31:0]);
    reg_write(ADDR_GRID_Z, {16'b0, grid_mem[0][47:32]}, outcome);
    span = int'((ahb_last_edge - ahb_address_time) / clk_period) + 4;
    $display("[%0t] grid handshake sweep over %0d clk cycles", $realtime, span);

    // a zero ray at each point must show in the frame, or a lost word would go unseen
    for (int i = 0; i < 4; i++) begin
      grid_point(points[i] % GRID_COLUMNS, points[i] / GRID_COLUMNS, 48'h0);
      sense_mode = 1'b1;
      sense_mismatches = 0;
      add_passes(1);
      serve_until_done();
      sense_mode = 1'b0;
      if (sense_mismatches == 0)
        fail($sformatf("a zero ray at grid point %0d changes no output", points[i]));
      grid_point(points[i] % GRID_COLUMNS, points[i] / GRID_COLUMNS, grid_mem[points[i]]);
    end
    add_passes(1);
    serve_until_done();

    number = 0;
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      fabric = kind != 0;
      for (int offset = 0; offset <= span; offset++) begin
        p = points[number % 4];
        q = points[(number + 1) % 4];
        r = points[(number + 2) % 4];

        // stale words first, one more on odd trials so that both word parities meet the reset
        grid_point(p % GRID_COLUMNS, p / GRID_COLUMNS, 48'h0);
        grid_point(q % GRID_COLUMNS, q / GRID_COLUMNS, 48'h0);
        if (number % 2 == 1) grid_point(r % GRID_COLUMNS, r / GRID_COLUMNS, 48'h0);

        expect_write(ADDR_GRID_INDEX, index_word(p % GRID_COLUMNS, p / GRID_COLUMNS));
        expect_write(ADDR_GRID_XY, grid_mem[p][31:0]);
        stamp = ahb_address_time;
        first_grid_index = index_word(q % GRID_COLUMNS, q / GRID_COLUMNS);
        fork
          reg_write(ADDR_GRID_Z, {16'b0, grid_mem[p][47:32]}, trial_outcome);
          begin
            wait (ahb_address_time != stamp);
            #((offset + main_random(1000) / 1000.0) * clk_period);
            reset_pulse(core, fabric, fabric ? FIRST_REGISTER : FIRST_GRID, 1'b0);
          end
        join
        tally[kind][trial_outcome]++;
        if (!fabric && trial_outcome == CUT) fail("grid write cut by rst_n alone");
        grid_known[p] = trial_outcome == OKAY;

        // q follows at once, then p again unless its word was taken, and r restored
        if (!fabric && first_done) begin
          expect_write(ADDR_GRID_XY, grid_mem[q][31:0]);
          reg_write(ADDR_GRID_Z, {16'b0, grid_mem[q][47:32]}, outcome);
          if (outcome != OKAY) grid_point(q % GRID_COLUMNS, q / GRID_COLUMNS, grid_mem[q]);
        end else begin
          grid_point(q % GRID_COLUMNS, q / GRID_COLUMNS, grid_mem[q]);
        end
        if (trial_outcome != OKAY) grid_point(p % GRID_COLUMNS, p / GRID_COLUMNS, grid_mem[p]);
        if (number % 2 == 1) grid_point(r % GRID_COLUMNS, r / GRID_COLUMNS, grid_mem[r]);

        add_passes(1);
        serve_until_done();
        number++;
      end
    end
    $display("[%0t] grid words: rst_n %0d OKAY %0d ERROR; hresetn %0d OKAY %0d cut; both %0d OKAY %0d cut",
             $realtime, tally[0][OKAY], tally[0][ERROR], tally[1][OKAY], tally[1][CUT], tally[2][OKAY],
             tally[2][CUT]);
    $display("[%0t] %0d resets ended with the register port still in a grid write, so without a first-cycle access",
             $realtime, first_skipped);
  endtask

  // Snapshot of the configuration with a reset in every cycle of its handshake
  task automatic sweep_snapshot();
    int span;
    bit core, fabric;
    realtime target;

    // length of an undisturbed wake-up and snapshot
    sof_hold = 1'b1;
    add_passes(1);
    wait_quiet();
    sof_hold = 1'b0;
    while (!sof_pending) serve_once();
    while (sof_pending) @(posedge clk);
    span = int'((sof_accept_time - sof_present_time) / clk_period) + 4;
    serve_until_done();
    $display("[%0t] snapshot sweep over %0d clk cycles", $realtime, span);

    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      fabric = kind != 0;
      for (int offset = 0; offset <= span; offset++) begin
        sof_hold = 1'b1;
        add_passes(1);
        wait_quiet();
        sof_hold = 1'b0;
        while (!sof_pending) serve_once();
        target = sof_present_time + (offset + main_random(1000) / 1000.0) * clk_period;
        if (target > $realtime) #(target - $realtime);
        reset_pulse(core, fabric, FIRST_REGISTER, 1'b0);
        serve_until_done();
      end
    end
    $display("[%0t] snapshots met by hresetn alone: %0d took the written configuration, %0d the reset one",
             $realtime, classified_written, classified_reset);
  endtask

  // Error counts crossing to the register port, with a reset in every cycle of the crossing
  task automatic sweep_events();
    int span, earlier;
    realtime target;
    logic [31:0] word;
    int outcome;

    // time for a long-frame count to reach FRAME_ERRORS
    reg_read(ADDR_FRAME_ERRORS, word, outcome);
    earlier = int'(word[31:16]);
    stray_request = 1'b1;
    add_passes(1);
    while (stray_request) serve_once();
    do reg_read(ADDR_FRAME_ERRORS, word, outcome);
    while (int'(word[31:16]) == earlier && $realtime - stray_time < 200.0);
    span = int'(($realtime - stray_time) / clk_period) + 4;
    serve_until_done();
    $display("[%0t] error count sweep over %0d clk cycles", $realtime, span);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span; offset++) begin
        stray_request = 1'b1;
        add_passes(1);
        while (stray_request) serve_once();
        target = stray_time + (offset + main_random(1000) / 1000.0) * clk_period;
        if (target > $realtime) #(target - $realtime);
        reset_pulse(kind != 1, kind != 0, FIRST_REGISTER, 1'b0);
        serve_until_done();

        // the next count after the reset must arrive exactly
        stray_request = 1'b1;
        add_passes(1);
        serve_until_done();
      end
    end
  endtask

  task automatic run_crossings();
    run_case("small", 1'b0);
    source_on = 1'b1;
    sweep_grid_handshake();
    sweep_snapshot();
    sweep_events();
    add_passes(1);
    serve_until_done();
    final_check();
    source_on = 1'b0;
  endtask

  // Each reset alone and both together, in mid-traffic
  task automatic run_resets();
    int kind, target, beat;
    bit core, fabric;
    start_case("small", 1'b0);
    source_on = 1'b1;
    serve_until_done();
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      kind = trial % 3;
      core = kind != 1;
      fabric = kind != 0;
      add_passes(3);
      target = passes - 2;
      beat = 1 + main_random(in_count);
      while (!(source_pass > target || (source_pass == target && source_ptr >= beat))) serve_once();

      // on odd trials the sink stops first, so that the reset finds beats in the output FIFO
      if (trial % 2 == 1) begin
        long_stall_request = 80;
        repeat (30) @(posedge clk);
      end
      repeat (main_random(8)) @(posedge clk);
      $display("[%0t] %s in pass %0d near beat %0d", $realtime,
               kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "both resets", target, beat);
      reset_pulse(core, fabric, FIRST_REGISTER, 1'b1);
      serve_until_done();
    end
    add_passes(1);
    serve_until_done();
    final_check();
    source_on = 1'b0;
    $display("[%0t] snapshots met by hresetn alone: %0d took the written configuration, %0d the reset one",
             $realtime, classified_written, classified_reset);
  endtask

  // Start state, assigned at time 0 before any clock runs. The gate-level runs fill the bench's
  // variables at random along with the design's, so nothing that decides a check or drives a
  // port is left to its declaration.
  task automatic set_start_state();
    // ports
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // results
    errors = 0;
    stop_request = 1'b0;
    latency_max = 0;
    latency_checks = 0;
    first_input_cycle = -1;
    last_output_cycle = 0;
    unknown_stream = 0;
    unknown_port = 0;

    // both resets are low from time 0
    cycle = 0;
    stall_count = 0;
    quiet_cycles = 0;
    core_resets = 1;
    fabric_resets = 1;
    core_low_edges = 0;
    core_high_edges = 0;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    core_armed = 1'b0;
    fabric_armed = 1'b0;
    x_armed = 1'b0;
    fabric_release_time = 0.0;
    progress = 0;
    progress_seen = 0;
    progress_idle = 0;

    // source, sink and scoreboard
    source_on = 1'b0;
    presenting = 1'b0;
    presenting_stray = 1'b0;
    source_gap = 0;
    wake_cycle = -1;
    sink_stall = 0;
    long_stall_request = 0;
    passes = 1;
    exp_ptr = 0;
    exp_frame = 0;
    exp_pass = 0;
    discard = 1'b0;
    abort_request = 1'b0;
    sense_mode = 1'b0;
    classify_active = 1'b0;

    // register port master and servers
    master_state = MASTER_IDLE;
    request_mode = QUEUED;
    ahb_lock = 1'b0;
    ahb_request = 0;
    ahb_answer = 0;
    service_request = 0;
    service_answer = 0;
    runner_request = 0;
    runner_answer = 0;
  endtask

  // Main sequence
  initial begin : main
    set_start_state();
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "small";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("stalls=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("long_stall=%d", long_stall)) long_stall = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.7407;
    hclk_period = 2.5;
    main_state = scramble(32'h9E37_79B9 ^ seed);
    source_state = scramble(main_state ^ 32'h5bd1_e995);
    sink_state = scramble(source_state ^ 32'h1b87_3593);
    hclk_phase = 0.1 + main_random(2300) / 1000.0;
    for (int k = 0; k < KINDS; k++) begin
      events[k] = 0;
      base_low[k] = 0;
      base_high[k] = 0;
      event_next[k] = 0;
      settled_events[k] = 0;
      for (int i = 0; i < RING; i++) event_times[k][i] = -1.0e9;
    end
    for (int k = 0; k < 4; k++) sticky_base[k] = 0;
    for (int i = 0; i < GRID_COLUMNS * GRID_ROWS; i++) begin
      grid_known[i] = 1'b0;
      grid_loaded[i] = '0;
    end
    $display("[%0t] test %s, seed %0d, clk %0.4f ns, hclk %0.4f ns from %0.3f ns, %0d lanes", $realtime, test_name,
             seed, clk_period, hclk_period, hclk_phase, LANES);
    fork
      stopper();
      frame_service();
      case_runner();
    join_none
    run_clocks();

    // both resets from time 0, at the minimum length
    begin : initial_reset
      realtime release_time;
      release_time = reset_length();
      while (edge_distance(release_time) < EDGE_MARGIN) release_time = release_time + 0.013;
      #(release_time);
      rst_n = 1'b1;
      hresetn = 1'b1;
      fabric_release_time = $realtime;
      x_armed = 1'b1;
      first_parity = 1;
      first_access(1'b1, FIRST_REGISTER);
    end

    case (test_name)
      "workload":     run_workload();
      "geometry":     run_case("geometry", 1'b0);
      "framing":      run_case("framing", 1'b0);
      "b2b":          run_case("b2b", 1'b1);
      "backpressure": run_backpressure();
      "limits":       run_case("limits", 1'b0);
      "registers":    run_registers();
      "grid":         run_grid();
      "resets":       run_resets();
      "crossings":    run_crossings();
      "small":        run_case("small", 1'b0);
      default:        fail({"unknown test ", test_name});
    endcase
    if (latency_checks == 0) fail("no interior pixel was checked for latency");
    if (long_stall > 0) begin
      $display("[%0t] long stalls: %0d across drains, %0d across padding", $realtime, drain_stalls, padding_stalls);
      if (drain_stalls + padding_stalls == 0) fail("no long stall came");
    end
    finish_run();
  end

endmodule
