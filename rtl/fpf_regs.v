// Register and grid-load port. An AHB-Lite slave on hclk holds the registers,
// status bits and counters, and three toggle handshakes link it to the core:
// the configuration snapshot, the grid word and the event counts. Each
// handshake is cleared at both ends by either reset, and the data it carries
// is held by the sender until the other side has taken it.
module fpf_regs (
    input         hclk,
    input         fabric_reset_h,
    input         core_reset_h,
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output        ahb_hresp,
    output [31:0] ahb_hrdata,
    input         clk,
    input         core_reset,
    input         fabric_reset_c,
    input         test_enable,
    input         snap_req,
    output        snap_done,
    output [10:0] cfg_width,
    output [9:0]  cfg_height,
    output [15:0] cfg_cos2,
    output [15:0] cfg_tau,
    output [3:0]  cfg_min_support,
    output        grid_valid,
    output [5:0]  grid_gx,
    output [4:0]  grid_gy,
    output [47:0] grid_ray,
    input         grid_ack,
    input         ev_short_line,
    input         ev_long_line,
    input         ev_short_frame,
    input         ev_long_frame,
    input         ev_frame_start,
    input         frame_active
);

    localparam [31:0] ID_VALUE = 32'h5446_5046;

    localparam [10:0] WIDTH_RESET = 11'd640;
    localparam [9:0]  HEIGHT_RESET = 10'd480;
    localparam [15:0] COS2_RESET = 16'd1976;
    localparam [15:0] TAU_RESET = 16'd64;
    localparam [3:0]  MIN_SUPPORT_RESET = 4'd2;

    // register index, address bits 5:2
    localparam [3:0] REG_ID = 4'd0;
    localparam [3:0] REG_FRAME_SIZE = 4'd1;
    localparam [3:0] REG_COS2 = 4'd2;
    localparam [3:0] REG_TAU = 4'd3;
    localparam [3:0] REG_MIN_SUPPORT = 4'd4;
    localparam [3:0] REG_STATUS = 4'd5;
    localparam [3:0] REG_LINE_ERRORS = 4'd6;
    localparam [3:0] REG_FRAME_ERRORS = 4'd7;
    localparam [3:0] REG_FRAME_COUNT = 4'd8;
    localparam [3:0] REG_GRID_INDEX = 4'd12;
    localparam [3:0] REG_GRID_XY = 4'd13;
    localparam [3:0] REG_GRID_Z = 4'd14;

    // data-phase response
    localparam [2:0] RESP_OKAY = 3'd0;
    localparam [2:0] RESP_ERROR1 = 3'd1;
    localparam [2:0] RESP_ERROR2 = 3'd2;
    localparam [2:0] RESP_GRID_SEND = 3'd3;
    localparam [2:0] RESP_GRID_WAIT = 3'd4;

    // Event kinds in STATUS bit order, then frame start. Each kind is counted
    // in the core up to 63 between two handshakes, far more than one round
    // trip of about 20 clk cycles can see.
    localparam EVENT_KINDS = 5;
    localparam EVENT_BITS = 6;

    wire reset_h_any = fabric_reset_h | core_reset_h;
    wire reset_c_any = fabric_reset_c | core_reset;

    reg [2:0]  resp_state;
    reg        dp_read;
    reg        dp_write;
    reg [3:0]  dp_index;

    reg [10:0] frame_width;
    reg [9:0]  frame_height;
    reg [15:0] cos2;
    reg [15:0] tau;
    reg [3:0]  min_support;
    reg [3:0]  status_sticky;
    reg [15:0] short_lines;
    reg [15:0] long_lines;
    reg [15:0] short_frames;
    reg [15:0] long_frames;
    reg [15:0] frame_count;
    reg [5:0]  grid_index_gx;
    reg [4:0]  grid_index_gy;
    reg [15:0] grid_rx;
    reg [15:0] grid_ry;
    reg [15:0] grid_rz;
    reg [15:0] grid_rz_send;

    reg        grid_req_h;
    reg        grid_ack_seen_h;
    reg        snap_ack_h;
    reg [56:0] snap_hold;
    reg        event_ack_h;
    reg        event_apply_h;
    reg [EVENT_KINDS*EVENT_BITS-1:0] event_recv;

    reg        snap_req_c;
    reg        snap_busy;
    reg        snap_capture;
    reg        snap_done_q;
    reg [10:0] config_width;
    reg [9:0]  config_height;
    reg [15:0] config_cos2;
    reg [15:0] config_tau;
    reg [3:0]  config_min_support;

    reg        grid_ack_c;
    reg        grid_capture;
    reg        grid_valid_q;
    reg [5:0]  word_gx;
    reg [4:0]  word_gy;
    reg [47:0] word_ray;

    reg        event_req_c;
    reg        event_pending;
    reg [EVENT_KINDS*EVENT_BITS-1:0] event_count;
    reg [EVENT_KINDS*EVENT_BITS-1:0] event_hold;

    wire       snap_ack_sync_c;
    wire       grid_req_sync_c;
    wire       event_ack_sync_c;

    wire       grid_ack_sync_h;
    wire       snap_req_sync_h;
    wire       event_req_sync_h;
    wire       frame_active_h;

    // ------------------------------------------------------------------
    // hclk domain
    // ------------------------------------------------------------------

    // address phase
    wire       address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & ~fabric_reset_h;
    wire       size_ok = (ahb_hsize == 3'b010);
    wire       in_map = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0);
    wire [3:0] address_index = ahb_haddr[5:2];
    wire       grid_z_access = in_map & (address_index == REG_GRID_Z) & ahb_hwrite;

    // A GRID_Z write may follow a GRID_INDEX write directly, so its range
    // check uses the index that the write in its data phase is storing.
    wire       index_write = dp_write & (dp_index == REG_GRID_INDEX);
    wire [5:0] next_gx = index_write ? ahb_hwdata[5:0] : grid_index_gx;
    wire [4:0] next_gy = index_write ? ahb_hwdata[12:8] : grid_index_gy;
    wire       next_index_ok = (next_gx <= 6'd32) & (next_gy <= 5'd24);

    reg  [2:0] accept_state;

    always @(*) begin
        if (!address_phase)
            accept_state = RESP_OKAY;
        else if (!size_ok)
            accept_state = RESP_ERROR1;
        else if (grid_z_access && (core_reset_h || !next_index_ok))
            accept_state = RESP_ERROR1;
        else if (grid_z_access)
            accept_state = RESP_GRID_SEND;
        else
            accept_state = RESP_OKAY;
    end

    wire grid_done = (resp_state == RESP_GRID_WAIT) & (grid_ack_seen_h == grid_req_h) & ~core_reset_h;

    // response state
    always @(posedge hclk) begin
        if (fabric_reset_h) begin
            resp_state <= RESP_OKAY;
        end else begin
            case (resp_state)
                RESP_ERROR1: resp_state <= RESP_ERROR2;
                RESP_GRID_SEND: resp_state <= core_reset_h ? RESP_ERROR1 : RESP_GRID_WAIT;
                RESP_GRID_WAIT: begin
                    if (core_reset_h)
                        resp_state <= RESP_ERROR1;
                    else if (grid_done)
                        resp_state <= RESP_OKAY;
                end
                default: resp_state <= accept_state;
            endcase
        end
    end

    always @(posedge hclk) begin
        if (fabric_reset_h) begin
            dp_read <= 1'b0;
            dp_write <= 1'b0;
        end else begin
            dp_read <= address_phase & size_ok & ~ahb_hwrite & in_map;
            dp_write <= address_phase & size_ok & ahb_hwrite & in_map & ~grid_z_access;
        end
    end

    always @(posedge hclk) begin
        if (address_phase)
            dp_index <= address_index;
    end

    assign ahb_hreadyout = fabric_reset_h | (resp_state == RESP_OKAY) | (resp_state == RESP_ERROR2);
    assign ahb_hresp = ~fabric_reset_h & ((resp_state == RESP_ERROR1) | (resp_state == RESP_ERROR2));

    // configuration registers
    wire [10:0] width_rounded = {ahb_hwdata[10:2], 2'b00};
    wire [9:0]  height_written = ahb_hwdata[25:16];

    always @(posedge hclk) begin
        if (fabric_reset_h) begin
            frame_width <= WIDTH_RESET;
            frame_height <= HEIGHT_RESET;
            cos2 <= COS2_RESET;
            tau <= TAU_RESET;
            min_support <= MIN_SUPPORT_RESET;
        end else if (dp_write) begin
            case (dp_index)
                REG_FRAME_SIZE: begin
                    if (width_rounded < 11'd8)
                        frame_width <= 11'd8;
                    else if (width_rounded > 11'd1024)
                        frame_width <= 11'd1024;
                    else
                        frame_width <= width_rounded;
                    if (height_written < 10'd3)
                        frame_height <= 10'd3;
                    else if (height_written > 10'd768)
                        frame_height <= 10'd768;
                    else
                        frame_height <= height_written;
                end
                REG_COS2: cos2 <= ahb_hwdata[15:0];
                REG_TAU: tau <= ahb_hwdata[15:0];
                REG_MIN_SUPPORT: min_support <= ahb_hwdata[3:0];
                default: ;
            endcase
        end
    end

    // grid registers
    wire       grid_at_last_column = (grid_index_gx == 6'd32);
    wire       grid_at_last_row = (grid_index_gy == 5'd24);

    always @(posedge hclk) begin
        if (fabric_reset_h) begin
            grid_index_gx <= 6'd0;
            grid_index_gy <= 5'd0;
            grid_rx <= 16'd0;
            grid_ry <= 16'd0;
            grid_rz <= 16'd0;
        end else if (grid_done) begin
            grid_rz <= grid_rz_send;
            if (grid_at_last_column) begin
                grid_index_gx <= 6'd0;
                grid_index_gy <= grid_at_last_row ? 5'd0 : grid_index_gy + 5'd1;
            end else begin
                grid_index_gx <= grid_index_gx + 6'd1;
            end
        end else if (dp_write) begin
            case (dp_index)
                REG_GRID_INDEX: begin
                    grid_index_gx <= ahb_hwdata[5:0];
                    grid_index_gy <= ahb_hwdata[12:8];
                end
                REG_GRID_XY: begin
                    grid_rx <= ahb_hwdata[15:0];
                    grid_ry <= ahb_hwdata[31:16];
                end
                default: ;
            endcase
        end
    end

    // grid word request
    always @(posedge hclk) begin
        if (resp_state == RESP_GRID_SEND)
            grid_rz_send <= ahb_hwdata[15:0];
    end

    always @(posedge hclk) begin
        if (reset_h_any) begin
            grid_req_h <= 1'b0;
            grid_ack_seen_h <= 1'b0;
        end else begin
            grid_ack_seen_h <= grid_ack_sync_h;
            if (resp_state == RESP_GRID_SEND)
                grid_req_h <= ~grid_req_h;
        end
    end

    fpf_sync u_grid_ack_sync (
        .clk (hclk),
        .d   (grid_ack_c),
        .q   (grid_ack_sync_h)
    );

    // snapshot answer
    wire snap_take = (snap_req_sync_h != snap_ack_h) & ~reset_h_any;

    always @(posedge hclk) begin
        if (reset_h_any)
            snap_ack_h <= 1'b0;
        else if (snap_take)
            snap_ack_h <= ~snap_ack_h;
    end

    always @(posedge hclk) begin
        if (snap_take)
            snap_hold <= {min_support, tau, cos2, frame_height, frame_width};
    end

    fpf_sync u_snap_req_sync (
        .clk (hclk),
        .d   (snap_req_c),
        .q   (snap_req_sync_h)
    );

    // event counts in
    wire event_take = (event_req_sync_h != event_ack_h) & ~reset_h_any;

    always @(posedge hclk) begin
        if (reset_h_any) begin
            event_ack_h <= 1'b0;
            event_apply_h <= 1'b0;
        end else begin
            event_apply_h <= event_take;
            if (event_take)
                event_ack_h <= ~event_ack_h;
        end
    end

    always @(posedge hclk) begin
        if (event_take)
            event_recv <= event_hold;
    end

    fpf_sync u_event_req_sync (
        .clk (hclk),
        .d   (event_req_c),
        .q   (event_req_sync_h)
    );

    // status and counters
    // A clearing write and arriving events in the same cycle leave the
    // events counted, so that no event is lost to the race.
    wire clear_status = dp_write & (dp_index == REG_STATUS);
    wire clear_line_errors = dp_write & (dp_index == REG_LINE_ERRORS);
    wire clear_frame_errors = dp_write & (dp_index == REG_FRAME_ERRORS);
    wire clear_frame_count = dp_write & (dp_index == REG_FRAME_COUNT);

    wire [3:0] status_kept = status_sticky & ~({4{clear_status}} & ahb_hwdata[3:0]);
    wire [EVENT_BITS-1:0] recv_short_line = event_recv[0*EVENT_BITS +: EVENT_BITS];
    wire [EVENT_BITS-1:0] recv_long_line = event_recv[1*EVENT_BITS +: EVENT_BITS];
    wire [EVENT_BITS-1:0] recv_short_frame = event_recv[2*EVENT_BITS +: EVENT_BITS];
    wire [EVENT_BITS-1:0] recv_long_frame = event_recv[3*EVENT_BITS +: EVENT_BITS];
    wire [EVENT_BITS-1:0] recv_frame_start = event_recv[4*EVENT_BITS +: EVENT_BITS];
    wire [3:0] status_events = {recv_long_frame != 0, recv_short_frame != 0, recv_long_line != 0, recv_short_line != 0};

    wire [15:0] short_lines_base = clear_line_errors ? 16'd0 : short_lines;
    wire [15:0] long_lines_base = clear_line_errors ? 16'd0 : long_lines;
    wire [15:0] short_frames_base = clear_frame_errors ? 16'd0 : short_frames;
    wire [15:0] long_frames_base = clear_frame_errors ? 16'd0 : long_frames;
    wire [15:0] frame_count_base = clear_frame_count ? 16'd0 : frame_count;

    wire [16:0] short_lines_sum = {1'b0, short_lines_base} + {{(17-EVENT_BITS){1'b0}}, recv_short_line};
    wire [16:0] long_lines_sum = {1'b0, long_lines_base} + {{(17-EVENT_BITS){1'b0}}, recv_long_line};
    wire [16:0] short_frames_sum = {1'b0, short_frames_base} + {{(17-EVENT_BITS){1'b0}}, recv_short_frame};
    wire [16:0] long_frames_sum = {1'b0, long_frames_base} + {{(17-EVENT_BITS){1'b0}}, recv_long_frame};

    always @(posedge hclk) begin
        if (fabric_reset_h) begin
            status_sticky <= 4'd0;
            short_lines <= 16'd0;
            long_lines <= 16'd0;
            short_frames <= 16'd0;
            long_frames <= 16'd0;
            frame_count <= 16'd0;
        end else if (event_apply_h) begin
            status_sticky <= status_kept | status_events;
            short_lines <= short_lines_sum[16] ? 16'hffff : short_lines_sum[15:0];
            long_lines <= long_lines_sum[16] ? 16'hffff : long_lines_sum[15:0];
            short_frames <= short_frames_sum[16] ? 16'hffff : short_frames_sum[15:0];
            long_frames <= long_frames_sum[16] ? 16'hffff : long_frames_sum[15:0];
            frame_count <= frame_count_base + {{(16-EVENT_BITS){1'b0}}, recv_frame_start};
        end else begin
            status_sticky <= status_kept;
            short_lines <= short_lines_base;
            long_lines <= long_lines_base;
            short_frames <= short_frames_base;
            long_frames <= long_frames_base;
            frame_count <= frame_count_base;
        end
    end

    fpf_sync u_frame_active_sync (
        .clk (hclk),
        .d   (frame_active),
        .q   (frame_active_h)
    );

    // read data

    reg [31:0] read_value;

    always @(*) begin
        case (dp_index)
            REG_ID: read_value = ID_VALUE;
            REG_FRAME_SIZE: read_value = {6'd0, frame_height, 5'd0, frame_width};
            REG_COS2: read_value = {16'd0, cos2};
            REG_TAU: read_value = {16'd0, tau};
            REG_MIN_SUPPORT: read_value = {28'd0, min_support};
            REG_STATUS: read_value = {23'd0, frame_active_h, 4'd0, status_sticky};
            REG_LINE_ERRORS: read_value = {long_lines, short_lines};
            REG_FRAME_ERRORS: read_value = {long_frames, short_frames};
            REG_FRAME_COUNT: read_value = {16'd0, frame_count};
            REG_GRID_INDEX: read_value = {19'd0, grid_index_gy, 2'd0, grid_index_gx};
            REG_GRID_XY: read_value = {grid_ry, grid_rx};
            REG_GRID_Z: read_value = {16'd0, grid_rz};
            default: read_value = 32'd0;
        endcase
    end

    assign ahb_hrdata = dp_read ? read_value : 32'd0;

    // ------------------------------------------------------------------
    // clk domain
    // ------------------------------------------------------------------

    // snapshot request
    wire snap_issue = snap_req & ~snap_busy & ~snap_capture & ~snap_done_q;
    wire snap_complete = snap_busy & (snap_ack_sync_c == snap_req_c);

    always @(posedge clk) begin
        if (reset_c_any) begin
            snap_req_c <= 1'b0;
            snap_busy <= 1'b0;
        end else if (snap_issue) begin
            snap_req_c <= ~snap_req_c;
            snap_busy <= 1'b1;
        end else if (snap_complete) begin
            snap_busy <= 1'b0;
        end
    end

    // An answer that has arrived is used even if hresetn follows, because
    // the frame before may still be running on the old snapshot.
    always @(posedge clk) begin
        if (core_reset) begin
            snap_capture <= 1'b0;
            snap_done_q <= 1'b0;
        end else begin
            snap_capture <= snap_complete & ~fabric_reset_c;
            snap_done_q <= snap_capture;
        end
    end

    fpf_sync u_snap_ack_sync (
        .clk (clk),
        .d   (snap_ack_h),
        .q   (snap_ack_sync_c)
    );

    // configuration copy
    wire config_clk;

    fpf_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (snap_capture | core_reset),
        .test_enable (test_enable),
        .gclk        (config_clk)
    );

    always @(posedge config_clk) begin
        if (core_reset) begin
            config_width <= WIDTH_RESET;
            config_height <= HEIGHT_RESET;
            config_cos2 <= COS2_RESET;
            config_tau <= TAU_RESET;
            config_min_support <= MIN_SUPPORT_RESET;
        end else begin
            config_width <= snap_hold[10:0];
            config_height <= snap_hold[20:11];
            config_cos2 <= snap_hold[36:21];
            config_tau <= snap_hold[52:37];
            config_min_support <= snap_hold[56:53];
        end
    end

    assign snap_done = snap_done_q;
    assign cfg_width = config_width;
    assign cfg_height = config_height;
    assign cfg_cos2 = config_cos2;
    assign cfg_tau = config_tau;
    assign cfg_min_support = config_min_support;

    // grid word out
    wire grid_new = (grid_req_sync_c != grid_ack_c) & ~grid_capture & ~grid_valid_q;

    always @(posedge clk) begin
        if (reset_c_any) begin
            grid_ack_c <= 1'b0;
            grid_capture <= 1'b0;
            grid_valid_q <= 1'b0;
        end else begin
            grid_capture <= grid_new;
            if (grid_capture) begin
                grid_valid_q <= 1'b1;
            end else if (grid_valid_q && grid_ack) begin
                grid_valid_q <= 1'b0;
                grid_ack_c <= ~grid_ack_c;
            end
        end
    end

    fpf_sync u_grid_req_sync (
        .clk (clk),
        .d   (grid_req_h),
        .q   (grid_req_sync_c)
    );

    wire grid_word_clk;

    fpf_clock_gate u_grid_word_gate (
        .clk         (clk),
        .enable      (grid_capture),
        .test_enable (test_enable),
        .gclk        (grid_word_clk)
    );

    always @(posedge grid_word_clk) begin
        word_gx <= grid_index_gx;
        word_gy <= grid_index_gy;
        word_ray <= {grid_rz_send, grid_ry, grid_rx};
    end

    assign grid_valid = grid_valid_q;
    assign grid_gx = word_gx;
    assign grid_gy = word_gy;
    assign grid_ray = word_ray;

    // event counts out
    wire [EVENT_KINDS-1:0] event_pulses = {ev_frame_start, ev_long_frame, ev_short_frame, ev_long_line, ev_short_line};
    wire event_idle = (event_req_c == event_ack_sync_c);
    wire event_send = event_idle & event_pending;

    // A pending flag stands in for a test of the counts against zero, because
    // the send decision fans out to every count bit and has to stay short.
    always @(posedge clk) begin
        if (reset_c_any)
            event_pending <= 1'b0;
        else if (event_send)
            event_pending <= |event_pulses;
        else if (|event_pulses)
            event_pending <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_c_any)
            event_req_c <= 1'b0;
        else if (event_send)
            event_req_c <= ~event_req_c;
    end

    always @(posedge clk) begin
        if (reset_c_any)
            event_hold <= 0;
        else if (event_send)
            event_hold <= event_count;
    end

    // A pulse in the cycle of a send starts the next count.
    genvar kind;
    generate
        for (kind = 0; kind < EVENT_KINDS; kind = kind + 1) begin : g_event
            wire [EVENT_BITS-1:0] count = event_count[kind*EVENT_BITS +: EVENT_BITS];
            wire                  count_full = &count;

            always @(posedge clk) begin
                if (reset_c_any)
                    event_count[kind*EVENT_BITS +: EVENT_BITS] <= 0;
                else if (event_send)
                    event_count[kind*EVENT_BITS +: EVENT_BITS] <= {{(EVENT_BITS-1){1'b0}}, event_pulses[kind]};
                else if (event_pulses[kind] && !count_full)
                    event_count[kind*EVENT_BITS +: EVENT_BITS] <= count + 1'b1;
            end
        end
    endgenerate

    fpf_sync u_event_ack_sync (
        .clk (clk),
        .d   (event_ack_h),
        .q   (event_ack_sync_c)
    );

endmodule
