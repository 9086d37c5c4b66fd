// Line buffer and 3x3 window. Rows y-2 and y-1 of the row being back-projected
// are read from twelve macros (row set y mod 3, bank x mod 4) one group ahead
// of the data, and the newest row comes straight from back-projection. Writes
// of a row's last points can meet reads of the same macro at a row change, so
// each macro keeps a small queue of waiting writes: reads go first, a waiting
// write takes the next free cycle, and a read that finds its word still
// queued takes the queued data instead of the macro's.
module fpf_line_buffer #(parameter LANES = 2) (
    input                     clk,
    input                     reset,
    input                     test_enable,

    input                     launch,
    input  [10:0]             launch_column,
    input                     launch_row_start,
    input  [LANES-1:0]        launch_centre_valid,
    input  [LANES-1:0]        launch_centre_border,
    input  [LANES-1:0]        launch_write,
    input  [LANES*16-1:0]     launch_depth,
    input  [10:0]             next_column,
    input                     next_row_start,
    input                     next_read_top,
    input                     next_read_middle,
    input  [LANES-1:0]        next_lanes,

    input  [LANES*48-1:0]     point,

    output [LANES-1:0]        lane_valid,
    output [LANES-1:0]        lane_border,
    output [LANES*144-1:0]    lane_depth,
    output [LANES*432-1:0]    lane_point,
    output [LANES-1:0]        lane_soon,
    output                    busy
);

    localparam WRITE_DEPTH = (LANES > 2) ? 3 : 1;
    localparam SLOTS = LANES + 2;

    integer i;

    function [1:0] next_set;
        input [1:0] set;
        next_set = (set == 2'd2) ? 2'd0 : set + 2'd1;
    endfunction

    // Row-set rotation
    reg [1:0] row_set;
    wire [1:0] group_set = launch_row_start ? next_set(row_set) : row_set;
    wire [1:0] prefetch_set = next_row_start ? next_set(group_set) : group_set;
    wire [1:0] prefetch_top = next_set(prefetch_set);
    wire [1:0] prefetch_middle = next_set(next_set(prefetch_set));

    always @(posedge clk) begin
        if (reset)
            row_set <= 2'd0;
        else if (launch)
            row_set <= group_set;
    end

    // Launch pipeline, aligned with back-projection
    reg stage1_valid;
    reg stage2_valid;
    reg stage3_valid;
    reg [10:0] stage1_column;
    reg [10:0] stage2_column;
    reg [1:0] stage1_set;
    reg [1:0] stage2_set;
    reg [LANES-1:0] stage1_centre_valid;
    reg [LANES-1:0] stage2_centre_valid;
    reg [LANES-1:0] stage3_centre_valid;
    reg [LANES-1:0] stage1_centre_border;
    reg [LANES-1:0] stage2_centre_border;
    reg [LANES-1:0] stage3_centre_border;
    reg [LANES-1:0] stage1_write;
    reg [LANES-1:0] stage2_write;
    reg [LANES*16-1:0] stage1_depth;
    reg [LANES*16-1:0] stage2_depth;
    reg [LANES*16-1:0] stage3_depth;

    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= launch;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        stage1_column <= launch_column;
        stage1_set <= group_set;
        stage1_centre_valid <= launch_centre_valid;
        stage1_centre_border <= launch_centre_border;
        stage1_write <= launch_write;
        stage1_depth <= launch_depth;
        stage2_column <= stage1_column;
        stage2_set <= stage1_set;
        stage2_centre_valid <= stage1_centre_valid;
        stage2_centre_border <= stage1_centre_border;
        stage2_write <= stage1_write;
        stage2_depth <= stage1_depth;
        stage3_centre_valid <= stage2_centre_valid;
        stage3_centre_border <= stage2_centre_border;
        stage3_depth <= stage2_depth;
    end

    // Newest column: point and its depth
    wire [63:0] newest [0:3];
    wire [3:0] read_lanes = next_lanes;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_newest
            if (l < LANES) begin : g_used
                assign newest[l] = {stage3_depth[16 * l +: 16], point[48 * l +: 48]};
            end else begin : g_unused
                assign newest[l] = 64'd0;
            end
        end
    endgenerate

    // Requests by bank. The write side is decoded a stage early, so that
    // the queue enables start from registers.
    wire [3:0] read_used;
    wire [7:0] read_address [0:3];
    reg [1:0] write_lane [0:3];
    reg [7:0] write_address [0:3];
    reg [11:0] incoming_macro;
    wire [63:0] write_word [0:3];
    wire [3:0] stage2_lanes = stage2_write;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_column
            wire [1:0] read_lane = b[1:0] - next_column[1:0];
            wire [10:0] read_column = next_column + read_lane;
            wire [1:0] lane_next = b[1:0] - stage2_column[1:0];
            wire [10:0] column_next = stage2_column + lane_next;
            wire used_next = stage2_valid && stage2_lanes[lane_next];

            assign read_used[b] = read_lanes[read_lane];
            assign read_address[b] = read_column[9:2];
            assign write_word[b] = newest[write_lane[b]];

            always @(posedge clk) begin
                if (reset) begin
                    incoming_macro[b] <= 1'b0;
                    incoming_macro[4 + b] <= 1'b0;
                    incoming_macro[8 + b] <= 1'b0;
                end else begin
                    incoming_macro[b] <= used_next && stage2_set == 2'd0;
                    incoming_macro[4 + b] <= used_next && stage2_set == 2'd1;
                    incoming_macro[8 + b] <= used_next && stage2_set == 2'd2;
                end
                write_lane[b] <= lane_next;
                write_address[b] <= column_next[9:2];
            end
        end
    endgenerate

    // Macros
    wire [63:0] capture_word [0:11];
    wire [11:0] macro_busy;

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : g_set
            for (b = 0; b < 4; b = b + 1) begin : g_bank
                reg op_access;
                reg op_write;
                reg [7:0] op_address;
                reg [63:0] op_data;
                reg [7:0] queue_address [0:WRITE_DEPTH-1];
                reg [63:0] queue_data [0:WRITE_DEPTH-1];
                reg [1:0] queue_count;
                reg read_done;
                reg [63:0] capture;
                wire [63:0] read_data;

                wire read_request = launch && read_used[b] &&
                                    ((next_read_top && prefetch_top == s) ||
                                     (next_read_middle && prefetch_middle == s));
                wire incoming = incoming_macro[4 * s + b];
                wire queue_pop = !read_request && (queue_count != 2'd0);
                wire queue_push = incoming && (read_request || queue_count != 2'd0);
                wire [1:0] queue_level = queue_count - queue_pop;

                // Bank arbitration, reads first
                always @(posedge clk) begin
                    if (reset) begin
                        op_access <= 1'b0;
                        queue_count <= 2'd0;
                        read_done <= 1'b0;
                    end else begin
                        op_access <= read_request || queue_count != 2'd0 || incoming;
                        queue_count <= queue_level + queue_push;
                        read_done <= op_access && !op_write;
                    end
                end

                always @(posedge clk) begin
                    if (read_request) begin
                        op_write <= 1'b0;
                        op_address <= read_address[b];
                    end else if (queue_count != 2'd0) begin
                        op_write <= 1'b1;
                        op_address <= queue_address[0];
                        op_data <= queue_data[0];
                    end else begin
                        op_write <= 1'b1;
                        op_address <= write_address[b];
                        op_data <= write_word[b];
                    end

                    if (queue_pop) begin
                        for (i = 0; i < WRITE_DEPTH - 1; i = i + 1) begin
                            queue_address[i] <= queue_address[i + 1];
                            queue_data[i] <= queue_data[i + 1];
                        end
                    end
                    // Each entry compares its own index, so that a level past
                    // the end writes nowhere in the netlist as in the RTL.
                    for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
                        if (queue_push && queue_level == i) begin
                            queue_address[i] <= write_address[b];
                            queue_data[i] <= write_word[b];
                        end
                    end
                end

                // A read that found its word still waiting takes the waiting
                // data. The cycle after the read, that word is either in the
                // queue or being written from the macro inputs. With one lane
                // a row is at least eight groups long and every write has
                // landed before its read.
                if (LANES > 1) begin : g_forward
                    reg [7:0] last_read;
                    reg hit;
                    reg [63:0] hit_data;
                    integer d;

                    always @(posedge clk) begin
                        if (!op_write)
                            last_read <= op_address;
                    end

                    always @(*) begin
                        hit = op_access && op_write && (op_address == last_read);
                        hit_data = op_data;
                        for (d = 0; d < WRITE_DEPTH; d = d + 1) begin
                            if (d < queue_count && queue_address[d] == last_read) begin
                                hit = 1'b1;
                                hit_data = queue_data[d];
                            end
                        end
                    end

                    always @(posedge clk) begin
                        if (read_done)
                            capture <= hit ? hit_data : read_data;
                    end
                end else begin : g_direct
                    always @(posedge clk) begin
                        if (read_done)
                            capture <= read_data;
                    end
                end

                fpf_sram_256x64 u_sram (
                    .clk         (clk),
                    .test_enable (test_enable),
                    .access      (op_access),
                    .write       (op_write),
                    .address     (op_address),
                    .write_data  (op_data),
                    .read_data   (read_data)
                );

                assign capture_word[4 * s + b] = capture;
                assign macro_busy[4 * s + b] = op_access || read_done || (queue_count != 2'd0);
            end
        end
    endgenerate

    // Window, shared by all lanes
    reg [63:0] window_top [0:SLOTS-1];
    reg [63:0] window_middle [0:SLOTS-1];
    reg [63:0] history [0:1];

    wire [1:0] window_top_set = next_set(stage2_set);
    wire [1:0] window_middle_set = next_set(next_set(stage2_set));

    always @(posedge clk) begin
        if (stage2_valid) begin
            for (i = 0; i < 2; i = i + 1) begin
                window_top[i] <= window_top[i + LANES];
                window_middle[i] <= window_middle[i + LANES];
            end
            for (i = 0; i < LANES; i = i + 1) begin
                window_top[i + 2] <= capture_word[4 * window_top_set + ((stage2_column[1:0] + i) & 3)];
                window_middle[i + 2] <= capture_word[4 * window_middle_set + ((stage2_column[1:0] + i) & 3)];
            end
        end
        if (stage3_valid) begin
            if (LANES == 1) begin
                history[0] <= history[1];
                history[1] <= newest[0];
            end else begin
                history[0] <= newest[LANES - 2];
                history[1] <= newest[LANES - 1];
            end
        end
    end

    // Lane inputs, point k = 3 * (row + 1) + (column + 1)
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire [63:0] word [0:8];
            genvar k;
            for (k = 0; k < 3; k = k + 1) begin : g_column
                assign word[k] = window_top[l + k];
                assign word[3 + k] = window_middle[l + k];
                if (l + k < 2) begin : g_history
                    assign word[6 + k] = history[l + k];
                end else begin : g_newest
                    assign word[6 + k] = newest[l + k - 2];
                end
            end
            for (k = 0; k < 9; k = k + 1) begin : g_point
                assign lane_depth[144 * l + 16 * k +: 16] = word[k][63:48];
                assign lane_point[432 * l + 48 * k +: 48] = word[k][47:0];
            end
        end
    endgenerate

    assign lane_valid = stage3_valid ? stage3_centre_valid : {LANES{1'b0}};
    assign lane_border = stage3_centre_border;
    assign lane_soon = stage2_valid ? stage2_centre_valid : {LANES{1'b0}};
    assign busy = stage1_valid || stage2_valid || stage3_valid || (macro_busy != 12'd0);

endmodule
