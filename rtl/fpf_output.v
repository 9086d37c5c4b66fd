// Output stage. Lane results arrive in raster order, up to LANES a cycle, and
// are packed four to a beat with the class bits, start of frame and end of
// line from its own position counters. Packed beats go through a 28-beat FIFO
// whose head is the port register, and an empty FIFO passes a beat straight
// to the head. The input stage never has more beats in flight than the FIFO
// holds, so a packed beat always finds room.
module fpf_output #(parameter LANES = 2) (
    input                     clk,
    input                     reset,

    input  [10:0]             cfg_width,
    input  [9:0]              cfg_height,

    input  [LANES-1:0]        lane_valid,
    input  [LANES*16-1:0]     lane_depth,
    input  [LANES*2-1:0]      lane_class,

    output [63:0]             m_axis_tdata,
    output                    m_axis_tvalid,
    input                     m_axis_tready,
    output [8:0]              m_axis_tuser,
    output                    m_axis_tlast,

    output reg                credit_return,
    output reg                frame_done,
    output                    busy
);

    localparam ARRAY_DEPTH = 27;

    integer i;

    // Valid lanes form one run starting at lane 0 or 1
    reg [17:0] arriving [0:LANES-1];
    reg [1:0] arriving_count;

    always @(*) begin
        arriving_count = 2'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            arriving_count = arriving_count + lane_valid[i];
            arriving[i] = {lane_class[2 * i +: 2], lane_depth[16 * i +: 16]};
        end
        if (LANES > 1 && !lane_valid[0]) begin
            for (i = 0; i < LANES - 1; i = i + 1)
                arriving[i] = arriving[i + 1];
        end
    end

    // Packing
    reg [17:0] held [0:2];
    reg [1:0] held_count;
    reg [17:0] ordered [0:6];
    reg [2:0] total;

    always @(*) begin
        total = held_count + arriving_count;
        for (i = 0; i < 7; i = i + 1) begin
            if (i < held_count)
                ordered[i] = held[i];
            else if (i - held_count < LANES)
                ordered[i] = arriving[i - held_count];
            else
                ordered[i] = 18'd0;
        end
    end

    reg pack_valid;
    reg [71:0] pack_word;
    reg pack_first;
    reg pack_last;
    reg pack_frame_last;
    reg [7:0] column_beat;
    reg [9:0] row;

    wire [7:0] last_beat = cfg_width[10:2] - 9'd1;
    wire beat_complete = (total >= 3'd4);
    wire row_end = (column_beat == last_beat);
    wire frame_end = row_end && (row == cfg_height - 10'd1);

    always @(posedge clk) begin
        if (reset) begin
            held_count <= 2'd0;
            pack_valid <= 1'b0;
            column_beat <= 8'd0;
            row <= 10'd0;
        end else begin
            pack_valid <= beat_complete;
            held_count <= beat_complete ? total - 3'd4 : total;
            if (beat_complete) begin
                column_beat <= row_end ? 8'd0 : column_beat + 8'd1;
                if (frame_end)
                    row <= 10'd0;
                else if (row_end)
                    row <= row + 10'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 3; i = i + 1)
            held[i] <= beat_complete ? ordered[i + 4] : ordered[i];
        if (beat_complete) begin
            for (i = 0; i < 4; i = i + 1) begin
                pack_word[16 * i +: 16] <= ordered[i][15:0];
                pack_word[64 + 2 * i +: 2] <= ordered[i][17:16];
            end
            pack_first <= (column_beat == 8'd0) && (row == 10'd0);
            pack_last <= row_end;
            pack_frame_last <= frame_end;
        end
    end

    // FIFO with the port register as its head
    reg [73:0] array [0:ARRAY_DEPTH-1];
    reg [4:0] read_pointer;
    reg [4:0] write_pointer;
    reg [5:0] level;
    reg head_valid;
    reg [63:0] head_data;
    reg [9:0] head_flags;

    wire [73:0] pack_entry = {pack_last, pack_first, pack_word};
    wire pop = head_valid && m_axis_tready;
    wire head_free = !head_valid || pop;
    wire from_array = head_free && (level != 6'd0);
    wire to_head = head_free && (level == 6'd0) && pack_valid;
    wire to_array = pack_valid && !to_head;

    always @(posedge clk) begin
        if (reset) begin
            read_pointer <= 5'd0;
            write_pointer <= 5'd0;
            level <= 6'd0;
            head_valid <= 1'b0;
            credit_return <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            if (from_array)
                read_pointer <= (read_pointer == ARRAY_DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
            if (to_array)
                write_pointer <= (write_pointer == ARRAY_DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
            level <= level + to_array - from_array;
            if (head_free)
                head_valid <= from_array || to_head;
            credit_return <= pop;
            frame_done <= pack_valid && pack_frame_last;
        end
    end

    // Flags of the head are reset so that the port never shows an unknown
    // tuser or tlast, data are not.
    always @(posedge clk) begin
        if (to_array)
            array[write_pointer] <= pack_entry;
        if (from_array)
            head_data <= array[read_pointer][63:0];
        else if (to_head)
            head_data <= pack_entry[63:0];
    end

    always @(posedge clk) begin
        if (reset)
            head_flags <= 10'd0;
        else if (from_array)
            head_flags <= array[read_pointer][73:64];
        else if (to_head)
            head_flags <= pack_entry[73:64];
    end

    assign m_axis_tdata = head_data;
    assign m_axis_tuser = {head_flags[7:0], head_flags[8]};
    assign m_axis_tlast = head_flags[9];
    assign m_axis_tvalid = head_valid;
    assign busy = (held_count != 2'd0) || pack_valid || head_valid || (level != 6'd0) ||
                  credit_return || frame_done;

endmodule
