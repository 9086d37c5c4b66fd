// Ray interpolator. For each pixel row we read the grid one column at a time,
// the two grid rows around the pixel row from two banks at once, and blend
// them into a vertical ray per column that goes into a column FIFO of six. The
// group side blends two or three neighbouring columns from the FIFO head along
// the row for every lane and keeps finished groups in a queue of three, which
// lets the input stage take a group every cycle, across row ends too.
module fpf_ray_interp #(
    parameter LANES = 2
) (
    input                   clk,
    input                   reset,
    input                   test_enable,
    input                   start,
    input  [10:0]           cfg_width,
    input                   pop,
    output                  ray_valid,
    output [LANES*48-1:0]   ray,
    input                   grid_valid,
    input  [5:0]            grid_gx,
    input  [4:0]            grid_gy,
    input  [47:0]           grid_ray,
    output                  grid_ack
);

    // Six columns is the least that keeps a steady stream going at every
    // width with three lanes, and three groups the least at one group a cycle.
    localparam COLUMN_DEPTH = 6;
    localparam QUEUE_DEPTH = 3;

    // A group of three can span three grid columns (x = 63, 64, 65).
    localparam WINDOW = (LANES == 3) ? 3 : 2;

    // vertical ray of one grid column, three components of 21 bits
    localparam VBITS = 21;

    // ------------------------------------------------------------------
    // frame set-up
    // ------------------------------------------------------------------

    reg        running;
    reg [10:0] frame_width;
    reg [5:0]  last_group_column;

    wire [10:0] width_less_one = cfg_width - 11'd1;
    wire [5:0]  width_columns = width_less_one[10:5];

    always @(posedge clk) begin
        if (reset)
            running <= 1'b0;
        else if (start)
            running <= 1'b1;
    end

    always @(posedge clk) begin
        if (start) begin
            frame_width <= cfg_width;
            last_group_column <= width_columns;
        end
    end

    // ------------------------------------------------------------------
    // column fetch
    // ------------------------------------------------------------------

    reg  [5:0]  fetch_column;
    reg  [9:0]  fetch_row;
    reg  [3:0]  column_reserved;
    reg  [3:0]  column_count;
    reg  [2:0]  column_write;
    reg  [2:0]  column_read;

    reg  [3:1]  fetch_valid;
    reg  [3:1]  fetch_odd_column;
    reg  [2:1]  fetch_odd_row;
    reg  [4:0]  fetch_fraction [1:2];
    reg  [5:0]  weight_row0;
    reg  [5:0]  weight_row1;

    // The row after the last one is only read ahead and never used, so rows
    // past 767 keep to grid rows 23 and 24 to stay inside the grid.
    wire [4:0]  row_cell = (fetch_row[9:5] > 5'd23) ? 5'd23 : fetch_row[9:5];
    wire [4:0]  row_cell_next = row_cell + 5'd1;
    wire [3:0]  even_row_half = row_cell_next[4:1];
    wire [3:0]  odd_row_half = row_cell[4:1];
    wire [4:0]  column_half = fetch_column[5:1];
    wire [7:0]  even_row_address = {even_row_half, 4'd0} + {4'd0, even_row_half} + {3'd0, column_half};
    wire [7:0]  odd_row_address = {odd_row_half, 4'd0} + {4'd0, odd_row_half} + {3'd0, column_half};

    wire [5:0]  last_fetch_column = last_group_column + 6'd1;
    wire        fetch_row_done = (fetch_column == last_fetch_column);
    wire        fetch_issue = running & ~start & (column_reserved < COLUMN_DEPTH);

    always @(posedge clk) begin
        if (reset || start) begin
            fetch_column <= 6'd0;
            fetch_row <= 10'd0;
        end else if (fetch_issue) begin
            if (fetch_row_done) begin
                fetch_column <= 6'd0;
                fetch_row <= fetch_row + 10'd1;
            end else begin
                fetch_column <= fetch_column + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset || start)
            fetch_valid <= 3'b000;
        else
            fetch_valid <= {fetch_valid[2:1], fetch_issue};
    end

    // grid row gy is the upper one, so the weights swap on odd grid rows
    wire [5:0]  weight_top = 6'd32 - {1'b0, fetch_fraction[2]};
    wire [5:0]  weight_bottom = {1'b0, fetch_fraction[2]};

    always @(posedge clk) begin
        if (fetch_issue) begin
            fetch_odd_column[1] <= fetch_column[0];
            fetch_odd_row[1] <= row_cell[0];
            fetch_fraction[1] <= fetch_row[4:0];
        end
        if (fetch_valid[1]) begin
            fetch_odd_column[2] <= fetch_odd_column[1];
            fetch_odd_row[2] <= fetch_odd_row[1];
            fetch_fraction[2] <= fetch_fraction[1];
        end
        if (fetch_valid[2]) begin
            fetch_odd_column[3] <= fetch_odd_column[2];
            weight_row0 <= fetch_odd_row[2] ? weight_bottom : weight_top;
            weight_row1 <= fetch_odd_row[2] ? weight_top : weight_bottom;
        end
    end

    // ------------------------------------------------------------------
    // grid banks
    // ------------------------------------------------------------------

    reg         grid_taken;
    reg         grid_ack_q;
    reg  [47:0] bank_write_data;
    reg  [3:0]  bank_access;
    reg  [3:0]  bank_write;
    reg  [7:0]  bank_address [0:3];
    reg  [3:0]  bank_read1;
    reg  [3:0]  bank_read2;
    reg  [47:0] bank_capture [0:3];
    wire [63:0] bank_read_data [0:3];

    // bank = 2 * row parity + column parity
    wire [3:0]  fetch_banks = !fetch_issue ? 4'b0000 : fetch_column[0] ? 4'b1010 : 4'b0101;
    wire [1:0]  write_bank = {grid_gy[0], grid_gx[0]};
    wire [3:0]  write_banks = 4'b0001 << write_bank;
    wire [3:0]  write_half = grid_gy[4:1];
    wire [7:0]  write_address = {write_half, 4'd0} + {4'd0, write_half} + {3'd0, grid_gx[5:1]};
    wire        write_issue = grid_valid & ~grid_taken & ((fetch_banks & write_banks) == 4'b0000);

    always @(posedge clk) begin
        if (reset) begin
            grid_taken <= 1'b0;
            grid_ack_q <= 1'b0;
        end else begin
            grid_ack_q <= write_issue;
            if (write_issue)
                grid_taken <= 1'b1;
            else if (!grid_valid)
                grid_taken <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (write_issue)
            bank_write_data <= grid_ray;
    end

    always @(posedge clk) begin
        if (reset) begin
            bank_access <= 4'b0000;
            bank_write <= 4'b0000;
            bank_read1 <= 4'b0000;
            bank_read2 <= 4'b0000;
        end else begin
            bank_access <= fetch_banks | (write_issue ? write_banks : 4'b0000);
            bank_write <= write_issue ? write_banks : 4'b0000;
            bank_read1 <= fetch_banks;
            bank_read2 <= bank_read1;
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            always @(posedge clk) begin
                if (fetch_banks[bank])
                    bank_address[bank] <= bank[1] ? odd_row_address : even_row_address;
                else if (write_issue && write_banks[bank])
                    bank_address[bank] <= write_address;
            end

            fpf_sram_256x64 u_sram (
                .clk         (clk),
                .test_enable (test_enable),
                .access      (bank_access[bank]),
                .write       (bank_write[bank]),
                .address     (bank_address[bank]),
                .write_data  ({16'd0, bank_write_data}),
                .read_data   (bank_read_data[bank])
            );

            always @(posedge clk) begin
                if (bank_read2[bank])
                    bank_capture[bank] <= bank_read_data[bank][47:0];
            end
        end
    endgenerate

    assign grid_ack = grid_ack_q;

    // ------------------------------------------------------------------
    // vertical blend into the column FIFO
    // ------------------------------------------------------------------

    reg  [3*VBITS-1:0] column_fifo [0:COLUMN_DEPTH-1];
    wire [3*VBITS-1:0] vertical;

    wire [47:0] column_row0 = fetch_odd_column[3] ? bank_capture[1] : bank_capture[0];
    wire [47:0] column_row1 = fetch_odd_column[3] ? bank_capture[3] : bank_capture[2];

    genvar part;
    generate
        for (part = 0; part < 3; part = part + 1) begin : g_vertical
            wire signed [15:0] value_row0 = column_row0[16*part +: 16];
            wire signed [15:0] value_row1 = column_row1[16*part +: 16];
            wire signed [6:0]  signed_weight_row0 = {1'b0, weight_row0};
            wire signed [6:0]  signed_weight_row1 = {1'b0, weight_row1};
            wire signed [VBITS-1:0] blend = value_row0 * signed_weight_row0 + value_row1 * signed_weight_row1;

            assign vertical[VBITS*part +: VBITS] = blend;
        end
    endgenerate

    always @(posedge clk) begin
        if (fetch_valid[3])
            column_fifo[column_write] <= vertical;
    end

    // ------------------------------------------------------------------
    // group issue
    // ------------------------------------------------------------------

    reg  [10:0] group_x;
    reg  [2:0]  ray_reserved;
    reg  [2:0]  queue_count;
    reg         blend_valid;

    wire [5:0]  group_column = group_x[10:5];
    wire        window_full = (WINDOW == 3) && (group_column != last_group_column);
    wire [3:0]  columns_needed = window_full ? 4'd3 : 4'd2;
    wire        queue_space = (ray_reserved < QUEUE_DEPTH);
    wire        group_issue = running & ~start & queue_space & (column_count >= columns_needed);
    wire        queue_pop = pop & (queue_count != 3'd0) & ~start;

    wire [10:0] next_x = group_x + LANES[10:0];
    wire        row_end = (next_x >= frame_width);
    wire        column_step = (next_x[10:5] != group_column);
    wire [1:0]  columns_popped = !group_issue ? 2'd0 : row_end ? 2'd2 : column_step ? 2'd1 : 2'd0;

    // FIFO slots, counted modulo its depth
    function [2:0] slot_after;
        input [2:0] slot;
        input [1:0] step;
        reg   [3:0] sum;
        begin
            sum = {1'b0, slot} + {2'b00, step};
            if (sum >= COLUMN_DEPTH)
                sum = sum - COLUMN_DEPTH;
            slot_after = sum[2:0];
        end
    endfunction

    always @(posedge clk) begin
        if (reset || start) begin
            group_x <= 11'd0;
            column_read <= 3'd0;
            column_write <= 3'd0;
            column_count <= 4'd0;
            column_reserved <= 4'd0;
            ray_reserved <= 3'd0;
        end else begin
            if (group_issue)
                group_x <= row_end ? 11'd0 : next_x;
            column_read <= slot_after(column_read, columns_popped);
            if (fetch_valid[3])
                column_write <= slot_after(column_write, 2'd1);
            column_count <= column_count + {3'd0, fetch_valid[3]} - {2'd0, columns_popped};
            column_reserved <= column_reserved + {3'd0, fetch_issue} - {2'd0, columns_popped};
            ray_reserved <= ray_reserved + {2'd0, group_issue} - {2'd0, queue_pop};
        end
    end

    // window columns at the FIFO head
    wire [2:0] read_slot1 = slot_after(column_read, 2'd1);
    wire [2:0] read_slot2 = slot_after(column_read, 2'd2);
    // Slots past the depth read zero, so that no index reads outside the array
    wire [3*VBITS-1:0] window0 = (column_read < COLUMN_DEPTH) ? column_fifo[column_read] : {3*VBITS{1'b0}};
    wire [3*VBITS-1:0] window1 = (read_slot1 < COLUMN_DEPTH) ? column_fifo[read_slot1] : {3*VBITS{1'b0}};
    wire [3*VBITS-1:0] window2 = (read_slot2 < COLUMN_DEPTH) ? column_fifo[read_slot2] : {3*VBITS{1'b0}};

    // ------------------------------------------------------------------
    // horizontal blend, one per lane
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset || start)
            blend_valid <= 1'b0;
        else
            blend_valid <= group_issue;
    end

    // Lanes that sit between the same two grid columns share one base and
    // slope, so only a group of three needs a second pair.
    localparam PAIRS = WINDOW - 1;

    reg  [3*VBITS-1:0]     pair_base [0:PAIRS-1];
    reg  [3*(VBITS+1)-1:0] pair_slope [0:PAIRS-1];

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            wire [3*VBITS-1:0] left_column = (pair == 0) ? window0 : window1;
            wire [3*VBITS-1:0] right_column = (pair == 0) ? window1 : window2;

            always @(posedge clk) begin
                if (group_issue)
                    pair_base[pair] <= left_column;
            end

            for (part = 0; part < 3; part = part + 1) begin : g_part
                wire signed [VBITS-1:0] left = left_column[VBITS*part +: VBITS];
                wire signed [VBITS-1:0] right = right_column[VBITS*part +: VBITS];
                wire signed [VBITS:0]   difference = right - left;

                always @(posedge clk) begin
                    if (group_issue)
                        pair_slope[pair][(VBITS+1)*part +: VBITS+1] <= difference;
                end
            end
        end
    endgenerate

    wire [LANES*48-1:0] group_rays;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [5:0] lane_offset = {1'b0, group_x[4:0]} + lane;

            reg  [4:0] lane_fraction;
            reg        lane_pair;

            always @(posedge clk) begin
                if (group_issue) begin
                    lane_fraction <= lane_offset[4:0];
                    lane_pair <= lane_offset[5];
                end
            end

            wire [3*VBITS-1:0]     base = (PAIRS > 1 && lane_pair) ? pair_base[PAIRS-1] : pair_base[0];
            wire [3*(VBITS+1)-1:0] slope = (PAIRS > 1 && lane_pair) ? pair_slope[PAIRS-1] : pair_slope[0];

            for (part = 0; part < 3; part = part + 1) begin : g_part
                wire signed [VBITS-1:0] base_part = base[VBITS*part +: VBITS];
                wire signed [VBITS:0]   slope_part = slope[(VBITS+1)*part +: VBITS+1];
                wire signed [5:0]       weight = {1'b0, lane_fraction};
                wire signed [27:0]      base_scaled = {{2{base_part[VBITS-1]}}, base_part, 5'd0};
                wire signed [27:0]      sum = base_scaled + slope_part * weight + 28'sd512;

                assign group_rays[48*lane + 16*part +: 16] = sum[25:10];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // ready queue, head in entry 0
    // ------------------------------------------------------------------

    reg [LANES*48-1:0] queue [0:QUEUE_DEPTH-1];

    always @(posedge clk) begin
        if (reset || start)
            queue_count <= 3'd0;
        else
            queue_count <= queue_count + {2'd0, blend_valid} - {2'd0, queue_pop};
    end

    // On a pop every entry moves one place towards the head, and a new group
    // lands behind the last one that stays.
    wire [2:0] queue_tail = queue_pop ? queue_count - 3'd1 : queue_count;

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_queue
            always @(posedge clk) begin
                if (blend_valid && queue_tail == entry)
                    queue[entry] <= group_rays;
                else if (queue_pop && entry < QUEUE_DEPTH - 1)
                    queue[entry] <= queue[(entry + 1) % QUEUE_DEPTH];
            end
        end
    endgenerate

    assign ray_valid = (queue_count != 3'd0);
    assign ray = queue[0];

endmodule
