// Teesta-FPF flying-pixel filter, one flat block. The top holds the reset
// synchronisers and the core's reset fan-out, the root clock gates with their
// enable registers on the free-running clock, and the units in data-flow
// order: input, ray interpolator and back-projection on the front-end clock,
// line buffer, lanes and output stage.
`ifndef FPF_LANES
`define FPF_LANES 1
`endif

module teesta_fpf #(parameter LANES = `FPF_LANES) (
    input         clk,
    input         rst_n,
    input  [63:0] s_axis_tdata,
    input         s_axis_tvalid,
    output        s_axis_tready,
    input         s_axis_tuser,
    input         s_axis_tlast,
    output [63:0] m_axis_tdata,
    output        m_axis_tvalid,
    input         m_axis_tready,
    output  [8:0] m_axis_tuser,
    output        m_axis_tlast,
    input         hclk,
    input         hresetn,
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input   [1:0] ahb_htrans,
    input         ahb_hwrite,
    input   [2:0] ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output        ahb_hresp,
    output [31:0] ahb_hrdata,
    input         scan_en,
    input  [16:0] scan_in,
    output [16:0] scan_out
);

    localparam FRONT_TAIL = 3'd4;

    genvar l;
    integer i;

    // Reset synchronisers
    wire core_reset;
    wire core_reset_h;
    wire fabric_reset_h;
    wire fabric_reset_c;

    fpf_reset_sync u_core_reset_clk (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset_out  (core_reset)
    );

    fpf_reset_sync u_core_reset_hclk (
        .clk        (hclk),
        .reset_n_in (rst_n),
        .reset_out  (core_reset_h)
    );

    fpf_reset_sync u_fabric_reset_hclk (
        .clk        (hclk),
        .reset_n_in (hresetn),
        .reset_out  (fabric_reset_h)
    );

    fpf_reset_sync u_fabric_reset_clk (
        .clk        (clk),
        .reset_n_in (hresetn),
        .reset_out  (fabric_reset_c)
    );

    // Core reset fan-out, two register stages
    reg reset_root;
    reg reset_control;
    reg reset_input;
    reg reset_ray;
    reg reset_line;
    reg reset_output;
    reg reset_regs;
    reg [LANES-1:0] reset_lane;

    always @(posedge clk) begin
        reset_root <= core_reset;
        reset_control <= reset_root;
        reset_input <= reset_root;
        reset_ray <= reset_root;
        reset_line <= reset_root;
        reset_output <= reset_root;
        reset_regs <= reset_root;
        reset_lane <= {LANES{reset_root}};
    end

    // Every root gate stays open from the first reset stage to the last, so
    // that the units see a clock edge while their reset is high.
    wire reset_active = core_reset || reset_root || reset_control;

    // Unit status
    wire input_busy;
    wire input_frame_busy;
    wire line_busy;
    wire output_busy;
    wire grid_valid;
    wire port_ready;
    wire sof_allowed;
    wire ev_frame_start;
    wire frame_done;
    wire [LANES-1:0] lane_in_valid;
    wire [LANES-1:0] lane_soon;
    wire [LANES-1:0] lane_out_valid;

    // Root gate enables
    reg front_enable;
    reg line_enable;
    reg output_enable;
    reg [LANES-1:0] lane_enable;
    reg [2:0] front_tail;
    reg frame_active;
    reg [5:0] lane_in_flight [0:LANES-1];

    wire front_activity = s_axis_tvalid || input_busy || grid_valid;
    wire line_activity = input_frame_busy || line_busy;
    wire output_activity = frame_active || output_busy;

    always @(posedge clk) begin
        front_enable <= reset_active || front_activity || (front_tail != 3'd0);
        line_enable <= reset_active || line_activity;
        output_enable <= reset_active || output_activity;

        if (reset_control) begin
            front_tail <= 3'd0;
            frame_active <= 1'b0;
        end else begin
            if (front_activity)
                front_tail <= FRONT_TAIL;
            else if (front_tail != 3'd0)
                front_tail <= front_tail - 3'd1;

            if (ev_frame_start)
                frame_active <= 1'b1;
            else if (frame_done)
                frame_active <= 1'b0;
        end
    end

    // A lane's gate stays open while it holds a valid pixel, so its output
    // valid is always cleared before the clock stops.
    reg [5:0] lane_in_flight_next [0:LANES-1];

    always @(*) begin
        for (i = 0; i < LANES; i = i + 1)
            lane_in_flight_next[i] = lane_in_flight[i] + lane_in_valid[i] - lane_out_valid[i];
    end

    always @(posedge clk) begin
        for (i = 0; i < LANES; i = i + 1) begin
            lane_enable[i] <= reset_active || lane_soon[i] || (lane_in_flight_next[i] != 6'd0);
            if (reset_control)
                lane_in_flight[i] <= 6'd0;
            else
                lane_in_flight[i] <= lane_in_flight_next[i];
        end
    end

    // Root clock gates
    wire front_clk;
    wire line_clk;
    wire output_clk;
    wire [LANES-1:0] lane_clk;

    fpf_clock_gate u_front_gate (
        .clk         (clk),
        .enable      (front_enable),
        .test_enable (scan_en),
        .gclk        (front_clk)
    );

    fpf_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_enable),
        .test_enable (scan_en),
        .gclk        (line_clk)
    );

    fpf_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    // Stream ports
    wire output_valid;

    assign s_axis_tready = !core_reset && !reset_input && front_enable && port_ready &&
                           (!s_axis_tuser || sof_allowed);
    assign m_axis_tvalid = output_valid && !core_reset && !reset_output;

    wire beat_accept = s_axis_tvalid && s_axis_tready;

    // Register port
    wire snap_req;
    wire snap_done;
    wire [10:0] cfg_width;
    wire [9:0] cfg_height;
    wire [15:0] cfg_cos2;
    wire [15:0] cfg_tau;
    wire [3:0] cfg_min_support;
    wire [5:0] grid_gx;
    wire [4:0] grid_gy;
    wire [47:0] grid_ray;
    wire grid_ack;
    wire ev_short_line;
    wire ev_long_line;
    wire ev_short_frame;
    wire ev_long_frame;

    fpf_regs u_regs (
        .hclk            (hclk),
        .fabric_reset_h  (fabric_reset_h),
        .core_reset_h    (core_reset_h),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .clk             (clk),
        .core_reset      (reset_regs),
        .fabric_reset_c  (fabric_reset_c),
        .test_enable     (scan_en),
        .snap_req        (snap_req),
        .snap_done       (snap_done),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_cos2        (cfg_cos2),
        .cfg_tau         (cfg_tau),
        .cfg_min_support (cfg_min_support),
        .grid_valid      (grid_valid),
        .grid_gx         (grid_gx),
        .grid_gy         (grid_gy),
        .grid_ray        (grid_ray),
        .grid_ack        (grid_ack),
        .ev_short_line   (ev_short_line),
        .ev_long_line    (ev_long_line),
        .ev_short_frame  (ev_short_frame),
        .ev_long_frame   (ev_long_frame),
        .ev_frame_start  (ev_frame_start),
        .frame_active    (frame_active)
    );

    // Input stage
    wire credit_return;
    wire ray_valid;
    wire ray_pop;
    wire [LANES*48-1:0] ray;
    wire [LANES*16-1:0] group_depth;
    wire launch;
    wire [10:0] launch_column;
    wire launch_row_start;
    wire [LANES-1:0] launch_centre_valid;
    wire [LANES-1:0] launch_centre_border;
    wire [LANES-1:0] launch_write;
    wire [10:0] next_column;
    wire next_row_start;
    wire next_read_top;
    wire next_read_middle;
    wire [LANES-1:0] next_lanes;

    fpf_input #(.LANES(LANES)) u_input (
        .clk                  (front_clk),
        .reset                (reset_input),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tuser         (s_axis_tuser),
        .s_axis_tlast         (s_axis_tlast),
        .beat_accept          (beat_accept),
        .port_ready           (port_ready),
        .sof_allowed          (sof_allowed),
        .cfg_width            (cfg_width),
        .cfg_height           (cfg_height),
        .snap_req             (snap_req),
        .snap_done            (snap_done),
        .frame_active         (frame_active),
        .credit_return        (credit_return),
        .ray_valid            (ray_valid),
        .ray_pop              (ray_pop),
        .group_depth          (group_depth),
        .launch               (launch),
        .launch_column        (launch_column),
        .launch_row_start     (launch_row_start),
        .launch_centre_valid  (launch_centre_valid),
        .launch_centre_border (launch_centre_border),
        .launch_write         (launch_write),
        .next_column          (next_column),
        .next_row_start       (next_row_start),
        .next_read_top        (next_read_top),
        .next_read_middle     (next_read_middle),
        .next_lanes           (next_lanes),
        .ev_short_line        (ev_short_line),
        .ev_long_line         (ev_long_line),
        .ev_short_frame       (ev_short_frame),
        .ev_long_frame        (ev_long_frame),
        .ev_frame_start       (ev_frame_start),
        .frame_busy           (input_frame_busy),
        .busy                 (input_busy)
    );

    // Ray interpolator
    fpf_ray_interp #(.LANES(LANES)) u_ray_interp (
        .clk         (front_clk),
        .reset       (reset_ray),
        .test_enable (scan_en),
        .start       (snap_done),
        .cfg_width   (cfg_width),
        .pop         (ray_pop),
        .ray_valid   (ray_valid),
        .ray         (ray),
        .grid_valid  (grid_valid),
        .grid_gx     (grid_gx),
        .grid_gy     (grid_gy),
        .grid_ray    (grid_ray),
        .grid_ack    (grid_ack)
    );

    // Line buffer
    wire [LANES*48-1:0] point;
    wire [LANES-1:0] lane_border;
    wire [LANES*144-1:0] lane_depth;
    wire [LANES*432-1:0] lane_point;

    fpf_line_buffer #(.LANES(LANES)) u_line_buffer (
        .clk                  (line_clk),
        .reset                (reset_line),
        .test_enable          (scan_en),
        .launch               (launch),
        .launch_column        (launch_column),
        .launch_row_start     (launch_row_start),
        .launch_centre_valid  (launch_centre_valid),
        .launch_centre_border (launch_centre_border),
        .launch_write         (launch_write),
        .launch_depth         (group_depth),
        .next_column          (next_column),
        .next_row_start       (next_row_start),
        .next_read_top        (next_read_top),
        .next_read_middle     (next_read_middle),
        .next_lanes           (next_lanes),
        .point                (point),
        .lane_valid           (lane_in_valid),
        .lane_border          (lane_border),
        .lane_depth           (lane_depth),
        .lane_point           (lane_point),
        .lane_soon            (lane_soon),
        .busy                 (line_busy)
    );

    // Back-projection and lanes
    wire [LANES*16-1:0] lane_out_depth;
    wire [LANES*2-1:0] lane_out_class;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            fpf_backproject u_backproject (
                .clk   (front_clk),
                .depth (group_depth[16 * l +: 16]),
                .ray   (ray[48 * l +: 48]),
                .point (point[48 * l +: 48])
            );

            fpf_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_enable[l]),
                .test_enable (scan_en),
                .gclk        (lane_clk[l])
            );

            fpf_lane u_lane (
                .clk             (lane_clk[l]),
                .reset           (reset_lane[l]),
                .in_valid        (lane_in_valid[l]),
                .in_border       (lane_border[l]),
                .in_depth        (lane_depth[144 * l +: 144]),
                .in_point        (lane_point[432 * l +: 432]),
                .cfg_cos2        (cfg_cos2),
                .cfg_tau         (cfg_tau),
                .cfg_min_support (cfg_min_support),
                .out_valid       (lane_out_valid[l]),
                .out_depth       (lane_out_depth[16 * l +: 16]),
                .out_class       (lane_out_class[2 * l +: 2])
            );
        end
    endgenerate

    // Output stage
    fpf_output #(.LANES(LANES)) u_output (
        .clk           (output_clk),
        .reset         (reset_output),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .lane_valid    (lane_out_valid),
        .lane_depth    (lane_out_depth),
        .lane_class    (lane_out_class),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (output_valid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .credit_return (credit_return),
        .frame_done    (frame_done),
        .busy          (output_busy)
    );

    // Scan chains are stitched after placement
    assign scan_out = 17'd0;

endmodule
