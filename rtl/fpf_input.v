// Input stage. Accepted beats are checked against the frame geometry and
// unpacked into a small sample buffer, from which a group of LANES pixels is
// launched into back-projection each cycle. Short lines and frames are padded
// with depth 0 and the last row is drained by beats generated here, all under
// the same output credits, so the lanes see one raster stream of W x (H + 1)
// positions per frame plus at most one flush group.
module fpf_input #(parameter LANES = 2) (
    input                     clk,
    input                     reset,

    input  [63:0]             s_axis_tdata,
    input                     s_axis_tvalid,
    input                     s_axis_tuser,
    input                     s_axis_tlast,
    input                     beat_accept,
    output                    port_ready,
    output                    sof_allowed,

    input  [10:0]             cfg_width,
    input  [9:0]              cfg_height,
    output                    snap_req,
    input                     snap_done,
    input                     frame_active,
    input                     credit_return,

    input                     ray_valid,
    output                    ray_pop,
    output [LANES*16-1:0]     group_depth,

    output                    launch,
    output [10:0]             launch_column,
    output                    launch_row_start,
    output [LANES-1:0]        launch_centre_valid,
    output [LANES-1:0]        launch_centre_border,
    output [LANES-1:0]        launch_write,
    output [10:0]             next_column,
    output                    next_row_start,
    output                    next_read_top,
    output                    next_read_middle,
    output [LANES-1:0]        next_lanes,

    output reg                ev_short_line,
    output reg                ev_long_line,
    output reg                ev_short_frame,
    output reg                ev_long_frame,
    output reg                ev_frame_start,

    output                    frame_busy,
    output                    busy
);

    localparam BUFFER_LIMIT = LANES + 3;
    localparam BUFFER_SIZE = 2 * LANES + 3;
    // A beat accepted behind a full FIFO waits for every beat ahead of it,
    // so the credit count is also the worst latency after a sink stall. 28
    // keeps that inside the bound and still covers a burst at three lanes.
    localparam CREDITS = 28;

    localparam MODE_IDLE = 3'd0;
    localparam MODE_RECEIVE = 3'd1;
    localparam MODE_PAD_LINE = 3'd2;
    localparam MODE_PAD_FRAME = 3'd3;
    localparam MODE_DRAIN = 3'd4;
    localparam MODE_CLOSE = 3'd5;

    localparam KIND_NONE = 2'd0;
    localparam KIND_PIXEL = 2'd1;
    localparam KIND_DRAIN = 2'd2;
    localparam KIND_FLUSH = 2'd3;

    integer i;
    integer l;

    // Frame geometry
    wire [8:0] beats_per_line = cfg_width[10:2];
    wire [7:0] last_beat = beats_per_line - 9'd1;
    wire [11:0] width = {1'b0, cfg_width};
    wire [10:0] height = {1'b0, cfg_height};
    wire flush_needed = (LANES == 3) ? (cfg_width % 3 == 0) : 1'b1;

    // State
    reg [2:0] mode;
    reg [9:0] line;
    reg [7:0] beat;
    reg drop_line;
    reg long_frame_seen;
    reg sof_waiting;
    reg snap_req_q;
    reg sof_allowed_q;
    reg port_ready_q;
    reg [5:0] credits;

    reg [15:0] sample [0:BUFFER_SIZE-1];
    reg [3:0] count;

    reg [1:0] head_kind;
    reg [10:0] head_column;
    reg [1:0] head_pixels;
    reg head_row_start;
    reg [LANES-1:0] head_valid;
    reg [LANES-1:0] head_border;
    reg [LANES-1:0] head_write;

    reg [1:0] second_kind;
    reg [10:0] second_column;
    reg [10:0] second_row;
    reg [1:0] second_pixels;
    reg second_row_start;
    reg [LANES-1:0] second_valid;
    reg [LANES-1:0] second_border;
    reg [LANES-1:0] second_write;
    reg second_read_top;
    reg second_read_middle;
    reg [LANES-1:0] second_lanes;

    reg [2:0] backproject_busy;

    // Group after the second
    reg [1:0] third_kind;
    reg [10:0] third_column;
    reg [10:0] third_row;
    reg [1:0] third_pixels;
    reg third_row_start;
    reg [LANES-1:0] third_valid;
    reg [LANES-1:0] third_border;
    reg [LANES-1:0] third_write;
    reg third_read_top;
    reg third_read_middle;
    reg [LANES-1:0] third_lanes;

    // Flags of the group at a position, {kind, pixels, row start, read
    // middle, read top, lanes, write, valid, border}
    localparam FLAGS = 7 + 4 * LANES;

    function [FLAGS-1:0] group_flags;
        input [10:0] column;
        input [10:0] row;
        input [11:0] columns;
        input [10:0] rows;
        input flush;
        reg [1:0] kind;
        reg [11:0] remaining;
        reg [1:0] pixels;
        reg [11:0] centre;
        reg [LANES-1:0] lanes;
        reg [LANES-1:0] write;
        reg [LANES-1:0] valid;
        reg [LANES-1:0] border;
        begin
            if (row < rows)
                kind = KIND_PIXEL;
            else if (row == rows)
                kind = KIND_DRAIN;
            else if (row == rows + 11'd1 && column == 11'd0 && flush)
                kind = KIND_FLUSH;
            else
                kind = KIND_NONE;

            remaining = columns - {1'b0, column};
            pixels = (remaining < LANES) ? remaining[1:0] : LANES;

            for (l = 0; l < LANES; l = l + 1) begin
                lanes[l] = ({1'b0, column} + l) < columns;
                write[l] = lanes[l] && (row < rows);
                if (l == 0 && column == 11'd0) begin
                    // Lane 0 of a row's first group finishes the previous row
                    valid[l] = flush && (row >= 11'd2) && (row <= rows + 11'd1);
                    border[l] = 1'b1;
                end else begin
                    centre = {1'b0, column} + l - 12'd1;
                    valid[l] = (centre < columns) && (row >= 11'd1) && (row <= rows);
                    border[l] = (centre == 12'd0) || (centre == columns - 12'd1) ||
                                (row == 11'd1) || (row == rows);
                end
            end

            group_flags = {kind, pixels, column == 11'd0, (row >= 11'd1) && (row <= rows),
                           (row >= 11'd2) && (row <= rows), lanes, write, valid, border};
        end
    endfunction

    // The third group's position, with both outcomes of the row end worked
    // out side by side
    wire [11:0] step_column = {1'b0, second_column} + LANES;
    wire wrap = (step_column >= width);
    wire [10:0] next_row = second_row + 11'd1;
    wire [FLAGS-1:0] flags_along = group_flags(step_column[10:0], second_row, width, height, flush_needed);
    wire [FLAGS-1:0] flags_wrap = group_flags(11'd0, next_row, width, height, flush_needed);
    wire [FLAGS-1:0] flags_after = wrap ? flags_wrap : flags_along;

    always @(*) begin
        third_column = wrap ? 11'd0 : step_column[10:0];
        third_row = wrap ? next_row : second_row;
        {third_kind, third_pixels, third_row_start, third_read_middle, third_read_top,
         third_lanes, third_write, third_valid, third_border} = flags_after;
    end

    // Launch
    wire group_complete = (count >= head_pixels);
    assign launch = (head_kind == KIND_PIXEL && group_complete && ray_valid) ||
                    (head_kind == KIND_DRAIN && group_complete) ||
                    (head_kind == KIND_FLUSH);
    wire [1:0] consumed = (launch && head_kind != KIND_FLUSH) ? head_pixels : 2'd0;
    assign ray_pop = launch && (head_kind == KIND_PIXEL);

    // Port beats
    wire sof_accept = beat_accept && s_axis_tuser;
    wire beat_drop = beat_accept && !s_axis_tuser && (drop_line || mode != MODE_RECEIVE);
    wire beat_store = beat_accept && (s_axis_tuser || (!drop_line && mode == MODE_RECEIVE));
    wire long_frame_drop = beat_drop && !drop_line;

    // Generated beats
    wire generating = (mode == MODE_PAD_LINE) || (mode == MODE_PAD_FRAME) || (mode == MODE_DRAIN);
    wire group_leaving = (head_kind == KIND_PIXEL || head_kind == KIND_DRAIN) && group_complete;
    wire [4:0] fill_after = count - (group_leaving ? head_pixels : 2'd0) + 5'd4;
    wire generate_beat = generating && (fill_after <= BUFFER_LIMIT) && (credits != 6'd0 || line == 10'd0);

    wire [7:0] entry_beat = sof_accept ? 8'd0 : beat;
    wire entry_last = (entry_beat == last_beat);
    wire short_line = beat_store && s_axis_tlast && !entry_last;
    wire long_line = beat_store && !s_axis_tlast && entry_last;
    wire short_frame = sof_waiting &&
                       (mode == MODE_RECEIVE || (mode == MODE_PAD_LINE && line + 10'd1 != cfg_height));

    // Entry side after this cycle, for a given port beat. Returns
    // {mode, line, beat, drop_line, entry, take}.
    function [23:0] entry_side;
        input accepted;
        input user;
        input last;
        input [2:0] mode_now;
        input [9:0] line_now;
        input [7:0] beat_now;
        input drop_now;
        input generated;
        input [7:0] final_beat;
        input [9:0] lines;
        input short;
        input [1:0] head;
        reg store;
        reg drop;
        reg enter;
        reg [9:0] at_line;
        reg [7:0] at_beat;
        reg at_last;
        reg [2:0] mode_after;
        reg [9:0] line_after;
        reg [7:0] beat_after;
        reg drop_after;
        begin
            store = accepted && (user || (!drop_now && mode_now == MODE_RECEIVE));
            drop = accepted && !user && (drop_now || mode_now != MODE_RECEIVE);
            enter = store || generated;
            at_line = (accepted && user) ? 10'd0 : line_now;
            at_beat = (accepted && user) ? 8'd0 : beat_now;
            at_last = (at_beat == final_beat);

            mode_after = (accepted && user) ? MODE_RECEIVE : mode_now;
            line_after = at_line;
            beat_after = at_beat;
            drop_after = (accepted && user) ? 1'b0 : drop_now;

            if (drop && last)
                drop_after = 1'b0;

            if (enter) begin
                if (at_last) begin
                    beat_after = 8'd0;
                    line_after = at_line + 10'd1;
                    if (mode_now == MODE_DRAIN)
                        mode_after = MODE_CLOSE;
                    else if (at_line + 10'd1 == lines)
                        mode_after = MODE_DRAIN;
                    else if (mode_now != MODE_PAD_FRAME)
                        mode_after = MODE_RECEIVE;
                    if (store && !last)
                        drop_after = 1'b1;
                end else begin
                    beat_after = at_beat + 8'd1;
                    if (store && last)
                        mode_after = MODE_PAD_LINE;
                end
            end

            if (short) begin
                drop_after = 1'b0;
                mode_after = MODE_PAD_FRAME;
            end

            if (mode_now == MODE_CLOSE && head == KIND_NONE)
                mode_after = MODE_IDLE;

            entry_side = {mode_after, line_after, beat_after, drop_after, enter, enter && at_line != 10'd0};
        end
    endfunction

    // Whether a beat can be taken in the next cycle, for a given entry side
    function readiness;
        input [23:0] side;
        input [4:0] count_left;
        input [6:0] credits_left;
        input [1:0] kind_next;
        input [1:0] pixels_next;
        reg [2:0] mode_after;
        reg [9:0] line_after;
        reg [4:0] count_after;
        reg [6:0] credits_after;
        reg [4:0] fill;
        begin
            mode_after = side[23:21];
            line_after = side[20:11];
            count_after = count_left + (side[1] ? 5'd4 : 5'd0);
            credits_after = credits_left - side[0];
            // Assume the next group leaves if it is complete; the spare
            // LANES entries of the buffer cover a missing ray.
            if ((kind_next == KIND_PIXEL || kind_next == KIND_DRAIN) && count_after >= pixels_next)
                fill = count_after - pixels_next + 5'd4;
            else
                fill = count_after + 5'd4;
            readiness = side[2] || mode_after == MODE_IDLE || mode_after == MODE_DRAIN ||
                        mode_after == MODE_CLOSE ||
                        (mode_after == MODE_RECEIVE && fill <= BUFFER_LIMIT &&
                         (credits_after != 7'd0 || line_after == 10'd0));
        end
    endfunction

    // Each outcome at the port is worked out from registers alone, and the
    // late port inputs choose among them at the end.
    wire [23:0] side_none = entry_side(1'b0, 1'b0, 1'b0,
                                       mode, line, beat, drop_line, generate_beat,
                                       last_beat, cfg_height, short_frame, head_kind);
    wire [23:0] side_beat = entry_side(1'b1, 1'b0, 1'b0,
                                       mode, line, beat, drop_line, generate_beat,
                                       last_beat, cfg_height, short_frame, head_kind);
    wire [23:0] side_beat_last = entry_side(1'b1, 1'b0, 1'b1,
                                            mode, line, beat, drop_line, generate_beat,
                                            last_beat, cfg_height, short_frame, head_kind);
    wire [23:0] side_first = entry_side(1'b1, 1'b1, 1'b0,
                                        mode, line, beat, drop_line, generate_beat,
                                        last_beat, cfg_height, short_frame, head_kind);
    wire [23:0] side_first_last = entry_side(1'b1, 1'b1, 1'b1,
                                             mode, line, beat, drop_line, generate_beat,
                                             last_beat, cfg_height, short_frame, head_kind);
    wire [23:0] side_next = !beat_accept ? side_none :
                            s_axis_tuser ? (s_axis_tlast ? side_first_last : side_first) :
                            (s_axis_tlast ? side_beat_last : side_beat);
    wire [2:0] mode_next = side_next[23:21];
    wire [9:0] line_next = side_next[20:11];
    wire [7:0] beat_next = side_next[10:3];
    wire drop_line_next = side_next[2];
    wire entry = side_next[1];
    wire take_credit = side_next[0];

    wire [4:0] count_kept = count - consumed;
    wire [4:0] count_filled = count - consumed + 5'd4;
    wire [4:0] count_next = entry ? count_filled : count_kept;
    wire [6:0] credits_kept = credits + credit_return;
    wire [6:0] credits_taken = credits + credit_return - 7'd1;
    wire [6:0] credits_next = take_credit ? credits_taken : credits_kept;

    // A beat with tuser or tlast is followed by one cycle of tready low, which
    // costs nothing but at the end of a line at three lanes.
    wire [1:0] kind_after = launch ? second_kind : head_kind;
    wire [1:0] pixels_after = launch ? second_pixels : head_pixels;
    wire ready_after_none = readiness(side_none, count_kept, credits_kept, kind_after, pixels_after);
    wire ready_after_beat = readiness(side_beat, count_kept, credits_kept, kind_after, pixels_after);
    wire port_ready_next = beat_accept ? (ready_after_beat && !s_axis_tuser && !s_axis_tlast) : ready_after_none;

    always @(posedge clk) begin
        if (reset) begin
            mode <= MODE_IDLE;
            line <= 10'd0;
            beat <= 8'd0;
            drop_line <= 1'b0;
            long_frame_seen <= 1'b0;
            sof_waiting <= 1'b0;
            snap_req_q <= 1'b0;
            sof_allowed_q <= 1'b0;
            port_ready_q <= 1'b0;
            credits <= CREDITS;
            count <= 4'd0;
            ev_short_line <= 1'b0;
            ev_long_line <= 1'b0;
            ev_short_frame <= 1'b0;
            ev_long_frame <= 1'b0;
            ev_frame_start <= 1'b0;
            backproject_busy <= 3'd0;
        end else begin
            mode <= mode_next;
            line <= line_next;
            beat <= beat_next;
            drop_line <= drop_line_next;
            port_ready_q <= port_ready_next;
            credits <= credits_next[5:0];
            count <= count_next[3:0];
            sof_waiting <= s_axis_tvalid && s_axis_tuser && !beat_accept;

            if (sof_accept)
                long_frame_seen <= 1'b0;
            else if (long_frame_drop)
                long_frame_seen <= 1'b1;

            // Snapshot handshake
            if (snap_req_q)
                snap_req_q <= !snap_done;
            else
                snap_req_q <= sof_waiting && mode == MODE_IDLE && !frame_active && !sof_allowed_q;

            if (snap_done)
                sof_allowed_q <= 1'b1;
            else if (sof_accept)
                sof_allowed_q <= 1'b0;

            // Events
            ev_short_line <= short_line;
            ev_long_line <= long_line;
            ev_short_frame <= short_frame;
            ev_long_frame <= long_frame_drop && !long_frame_seen;
            ev_frame_start <= sof_accept;

            backproject_busy <= {backproject_busy[1:0], launch};
        end
    end

    // Sample buffer, datapath only
    reg [15:0] sample_next [0:BUFFER_SIZE-1];
    reg [4:0] base;
    reg [63:0] entry_data;

    always @(*) begin
        base = count - consumed;
        entry_data = beat_store ? s_axis_tdata : 64'd0;
        for (i = 0; i < BUFFER_SIZE; i = i + 1) begin
            if (i + consumed < BUFFER_SIZE)
                sample_next[i] = sample[i + consumed];
            else
                sample_next[i] = 16'd0;
            if (entry && i >= base && i < base + 4)
                sample_next[i] = entry_data[16 * (i - base) +: 16];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < BUFFER_SIZE; i = i + 1)
            sample[i] <= sample_next[i];
    end

    // Head group and the one behind it
    always @(posedge clk) begin
        if (reset) begin
            head_kind <= KIND_NONE;
            second_kind <= KIND_NONE;
        end else if (snap_done) begin
            head_column <= 11'd0;
            head_pixels <= LANES;
            head_row_start <= 1'b1;
            head_valid <= {LANES{1'b0}};
            head_border <= {LANES{1'b1}};
            head_write <= {LANES{1'b1}};
            second_column <= LANES;
            second_row <= 11'd0;
            second_pixels <= LANES;
            second_row_start <= 1'b0;
            second_valid <= {LANES{1'b0}};
            second_border <= {LANES{1'b1}};
            second_write <= {LANES{1'b1}};
            second_read_top <= 1'b0;
            second_read_middle <= 1'b0;
            second_lanes <= {LANES{1'b1}};
        end else if (sof_accept) begin
            head_kind <= KIND_PIXEL;
            second_kind <= KIND_PIXEL;
        end else if (launch) begin
            head_kind <= second_kind;
            head_column <= second_column;
            head_pixels <= second_pixels;
            head_row_start <= second_row_start;
            head_valid <= second_valid;
            head_border <= second_border;
            head_write <= second_write;
            second_kind <= third_kind;
            second_column <= third_column;
            second_row <= third_row;
            second_pixels <= third_pixels;
            second_row_start <= third_row_start;
            second_valid <= third_valid;
            second_border <= third_border;
            second_write <= third_write;
            second_read_top <= third_read_top;
            second_read_middle <= third_read_middle;
            second_lanes <= third_lanes;
        end
    end

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_depth
            assign group_depth[16 * g +: 16] = sample[g];
        end
    endgenerate

    assign port_ready = port_ready_q;
    assign sof_allowed = sof_allowed_q;
    assign snap_req = snap_req_q;

    assign launch_column = head_column;
    assign launch_row_start = head_row_start;
    assign launch_centre_valid = head_valid;
    assign launch_centre_border = head_border;
    assign launch_write = head_write;
    assign next_column = second_column;
    assign next_row_start = second_row_start;
    assign next_read_top = second_read_top;
    assign next_read_middle = second_read_middle;
    assign next_lanes = second_lanes;

    assign frame_busy = (head_kind != KIND_NONE) || sof_allowed_q;
    assign busy = (mode != MODE_IDLE) || (head_kind != KIND_NONE) || snap_req_q || sof_allowed_q ||
                  sof_waiting || (credits != CREDITS) || (count != 4'd0) || (backproject_busy != 3'd0) ||
                  ev_short_line || ev_long_line || ev_short_frame || ev_long_frame || ev_frame_start;

endmodule
