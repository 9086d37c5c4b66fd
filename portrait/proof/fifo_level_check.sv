// Output FIFO level check of the 1.6 RTL at one lane. The top runs from a
// reset in its first four cycles, then takes any stream, sink and register
// traffic and any further reset. We assert that the level never passes the
// 27 entries behind the head, with the lemmas that make the claim inductive.
module fifo_level_check (
    input         clk,
    input         rst_n,
    input  [63:0] s_axis_tdata,
    input         s_axis_tvalid,
    input         s_axis_tuser,
    input         s_axis_tlast,
    input         m_axis_tready,
    input         hclk,
    input         hresetn,
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input   [1:0] ahb_htrans,
    input         ahb_hwrite,
    input   [2:0] ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready
);

    localparam DEPTH = 27;

    localparam MODE_IDLE = 3'd0;
    localparam MODE_DRAIN = 3'd4;
    localparam MODE_CLOSE = 3'd5;

    localparam KIND_NONE = 2'd0;
    localparam KIND_PIXEL = 2'd1;
    localparam KIND_DRAIN = 2'd2;
    localparam KIND_FLUSH = 2'd3;

    integer i;

    teesta_fpf #(.LANES(1)) u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tready (m_axis_tready),
        .m_axis_tuser  (),
        .m_axis_tlast  (),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .scan_en       (1'b0),
        .scan_in       (17'd0),
        .scan_out      ()
    );

    // Output stage with mutant 94
    wire mutant_valid;
    wire mutant_credit;
    wire mutant_done;
    wire mutant_busy;

    fpf_output_mutant #(.LANES(1)) u_mutant (
        .clk           (u_dut.output_clk),
        .reset         (u_dut.reset_output),
        .cfg_width     (u_dut.cfg_width),
        .cfg_height    (u_dut.cfg_height),
        .lane_valid    (u_dut.lane_out_valid),
        .lane_depth    (16'd0),
        .lane_class    (u_dut.lane_out_class),
        .m_axis_tdata  (),
        .m_axis_tvalid (mutant_valid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tuser  (),
        .m_axis_tlast  (),
        .credit_return (mutant_credit),
        .frame_done    (mutant_done),
        .busy          (mutant_busy)
    );

    // Reset sequence
    reg [3:0] cycle = 4'd0;

    always @(posedge clk)
        if (cycle != 4'd8)
            cycle <= cycle + 4'd1;

    always @* if (cycle < 4'd4) assume (!rst_n);

    // Every unit has left its first reset by cycle 8. A core reset loads the
    // reset frame size two cycles before the units are cleared, so the
    // lemmas hold only while the reset fan-out is quiet.
    wire check = (cycle == 4'd8);
    wire quiet = !u_dut.core_reset && !u_dut.reset_root && !u_dut.reset_output;

    // Frame size written through the register port
    wire [10:0] snap_width = u_dut.u_regs.snap_hold[10:0];
    wire [9:0] snap_height = u_dut.u_regs.snap_hold[20:11];

    always @* assume (snap_width[1:0] == 2'd0 && snap_width >= 11'd8 && snap_width <= 11'd1024 &&
                      snap_height >= 10'd3 && snap_height <= 10'd768);

    // Output FIFO
    wire [5:0] level = u_dut.u_output.level;
    wire head_valid = u_dut.u_output.head_valid;
    wire pack_valid = u_dut.u_output.pack_valid;
    wire [1:0] held_count = u_dut.u_output.held_count;

    // Input stage
    wire [5:0] credits = u_dut.u_input.credits;
    wire credit_return = u_dut.credit_return;
    wire [2:0] mode = u_dut.u_input.mode;
    wire [9:0] line = u_dut.u_input.line;
    wire [7:0] beat = u_dut.u_input.beat;
    wire [3:0] count = u_dut.u_input.count;
    wire [1:0] head_kind = u_dut.u_input.head_kind;
    wire [10:0] head_column = u_dut.u_input.head_column;
    wire [1:0] second_kind = u_dut.u_input.second_kind;
    wire [10:0] second_column = u_dut.u_input.second_column;
    wire [10:0] second_row = u_dut.u_input.second_row;
    wire [11:0] width = {1'b0, u_dut.cfg_width};
    wire [10:0] height = {1'b0, u_dut.cfg_height};
    wire [11:0] last_column = width - 12'd1;
    wire [7:0] last_beat = width[9:2] - 8'd1;
    wire frame = (head_kind != KIND_NONE);

    // At one lane the second group is one column after the head
    wire [10:0] head_row = (second_column == 11'd0) ? second_row - 11'd1 : second_row;

    // Pixels in the line buffer and the lane
    wire stage1 = u_dut.u_line_buffer.stage1_valid;
    wire stage2 = u_dut.u_line_buffer.stage2_valid;
    wire stage3 = u_dut.u_line_buffer.stage3_valid;
    wire [1:0] staged = (stage1 && u_dut.u_line_buffer.stage1_centre_valid) +
                        (stage2 && u_dut.u_line_buffer.stage2_centre_valid) +
                        (stage3 && u_dut.u_line_buffer.stage3_centre_valid);
    wire [15:0] valid_pipe = u_dut.g_lane[0].u_lane.valid_pipe;
    reg [4:0] in_lane;

    always @* begin
        in_lane = 5'd0;
        for (i = 0; i < 16; i = i + 1)
            in_lane = in_lane + valid_pipe[i];
    end

    // Pixels owed to credited beats
    // Each beat of rows 1 to HEIGHT takes a credit and owes four pixels. Its
    // samples pay for their own pixels, except that the sample in column 0
    // pays for column 0 of the next row, whose pixel is the last one of the
    // row before. One such pixel is owed from the launch of row 1, column 0
    // until the flush group.
    wire [11:0] buffered = !frame || line == 10'd0 ? 12'd0 :
                           (head_row == 11'd0) ? {2'd0, beat, 2'd0} : {8'd0, count};
    wire owed_column = frame && (head_row >= 11'd2 || (head_row == 11'd1 && head_column != 11'd0));
    wire [11:0] held_beats = credits + credit_return + pack_valid + level + head_valid;
    wire [11:0] pixels = buffered + owed_column + staged + in_lane + held_count;

    // Group flags at a position
    function [1:0] kind_at(input [10:0] column, input [10:0] row, input [10:0] rows);
        kind_at = (row < rows) ? KIND_PIXEL : (row == rows) ? KIND_DRAIN :
                  (row == rows + 11'd1 && column == 11'd0) ? KIND_FLUSH : KIND_NONE;
    endfunction

    function valid_at(input [10:0] column, input [10:0] row, input [10:0] rows);
        valid_at = (column == 11'd0) ? (row >= 11'd2 && row <= rows + 11'd1) :
                                       (row >= 11'd1 && row <= rows);
    endfunction

    // Lemmas
    wire room_ok = 4 * (DEPTH + 1) >= 4 * held_beats + pixels;
    wire lane_ok = u_dut.lane_in_flight[0] == in_lane;
    wire gates_ok = (!(frame || mode != MODE_IDLE) || u_dut.front_enable) &&
                    (!(frame || stage1 || stage2 || stage3) || u_dut.line_enable) &&
                    (!(in_lane != 5'd0 || u_dut.lane_in_valid[0]) || u_dut.lane_enable[0]) &&
                    (!credit_return || u_dut.output_enable);
    wire size_ok = width[1:0] == 2'd0 && width >= 12'd8 && width <= 12'd1024 &&
                   height >= 11'd3 && height <= 11'd768;
    wire snapshot = u_dut.u_input.snap_req_q || u_dut.u_regs.snap_busy || u_dut.u_regs.snap_capture ||
                    u_dut.u_regs.snap_done_q;
    wire snapshot_ok = !snapshot ||
                       (mode == MODE_IDLE && !frame && count == 4'd0 && u_dut.u_input.snap_req_q &&
                        !u_dut.u_input.sof_allowed_q);
    wire mode_ok = count <= 4'd5 && mode <= MODE_CLOSE && beat <= last_beat &&
                   (mode != MODE_IDLE || (!frame && beat == 8'd0)) &&
                   (mode == MODE_IDLE || mode == MODE_CLOSE || frame) &&
                   (mode == MODE_IDLE || mode >= MODE_DRAIN || line < height) &&
                   (mode != MODE_DRAIN || line == height) &&
                   (mode != MODE_CLOSE || (line == height + 11'd1 && beat == 8'd0));
    wire range_ok = !frame || (head_column < width && second_column < width && second_row <= height + 11'd1);
    wire idle_ok = frame || count == 4'd0;
    wire start_ok = !u_dut.u_input.sof_allowed_q ||
                    (!frame && head_column == 11'd0 && second_column == 11'd1 && second_row == 11'd0 &&
                     mode == MODE_IDLE && count == 4'd0 &&
                     !u_dut.u_input.head_valid && !u_dut.u_input.second_valid &&
                     u_dut.u_input.head_pixels == 2'd1 && u_dut.u_input.second_pixels == 2'd1);
    wire entry_ok = !frame ||
                    (line == head_row && count + head_column == {beat, 2'b00}) ||
                    (line == head_row + 11'd1 && count + head_column == {beat, 2'b00} + width);
    wire groups_ok = !frame ||
                     (second_column == ((head_column == last_column) ? 11'd0 : head_column + 11'd1) &&
                      head_kind == kind_at(head_column, head_row, height) &&
                      u_dut.u_input.head_valid == valid_at(head_column, head_row, height) &&
                      second_kind == kind_at(second_column, second_row, height) &&
                      u_dut.u_input.second_valid == valid_at(second_column, second_row, height) &&
                      u_dut.u_input.head_pixels == 2'd1 && u_dut.u_input.second_pixels == 2'd1);

    // Mutant 94 against the output stage
    wire [5:0] held_candidate = {1'b0, level[4:0]} + {5'd0, pack_valid};
    wire mutant_state_ok = u_mutant.level == level && u_mutant.head_valid == head_valid &&
                           u_mutant.pack_valid == pack_valid && u_mutant.held_count == held_count &&
                           u_mutant.read_pointer == u_dut.u_output.read_pointer &&
                           u_mutant.write_pointer == u_dut.u_output.write_pointer &&
                           u_mutant.column_beat == u_dut.u_output.column_beat &&
                           u_mutant.row == u_dut.u_output.row &&
                           (!pack_valid || u_mutant.pack_frame_last == u_dut.u_output.pack_frame_last);
    wire mutant_ports_ok = mutant_valid == u_dut.u_output.m_axis_tvalid && mutant_credit == credit_return &&
                           mutant_done == u_dut.frame_done && mutant_busy == u_dut.u_output.busy;

    always @* begin
        if (check) begin
            fifo_depth: assert (level <= DEPTH);
            held_head_candidate: assert (u_dut.u_output.level_after_held == held_candidate);
            mutant_ports: assert (mutant_ports_ok);
            mutant_state: assert (mutant_state_ok);
            head_first: assert (head_valid || level == 6'd0);
            frame_size: assert (size_ok);
            if (quiet) begin
                fifo_room: assert (room_ok);
                lane_count: assert (lane_ok);
                clock_gates: assert (gates_ok);
                input_state: assert (snapshot_ok && mode_ok && range_ok && idle_ok && start_ok);
                positions: assert (entry_ok && groups_ok);
            end
        end
    end

endmodule
