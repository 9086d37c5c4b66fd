// One pixel lane: out_valid follows in_valid by LATENCY = 16 cycles, and it never stalls.
module fpf_lane (
  input clk,
  input reset,
  input in_valid,
  input in_border,
  input [143:0] in_depth,
  input [431:0] in_point,
  input [15:0] cfg_cos2,
  input [15:0] cfg_tau,
  input [3:0] cfg_min_support,
  output out_valid,
  output [15:0] out_depth,
  output [1:0] out_class
);

  localparam COVARIANCE_LATENCY = 5;
  localparam NORMAL_LATENCY = 5;
  localparam CLUSTER_LATENCY = 8;
  localparam POINT_LEAD = 2;
  localparam CLASSIFIER_LATENCY = 6;
  localparam TEST_START = COVARIANCE_LATENCY + NORMAL_LATENCY;
  localparam POINT_DELAY = TEST_START - POINT_LEAD;
  localparam LATENCY = TEST_START + CLASSIFIER_LATENCY;

  integer i;

  // Covariance
  wire [29:0] cov_xx;
  wire [29:0] cov_yy;
  wire [29:0] cov_zz;
  wire [29:0] cov_xy;
  wire [29:0] cov_xz;
  wire [29:0] cov_yz;
  wire [3:0] count;
  wire overflow;

  fpf_covariance u_covariance (
    .clk(clk),
    .depth(in_depth),
    .point(in_point),
    .cov_xx(cov_xx),
    .cov_yy(cov_yy),
    .cov_zz(cov_zz),
    .cov_xy(cov_xy),
    .cov_xz(cov_xz),
    .cov_yz(cov_yz),
    .count(count),
    .overflow(overflow)
  );

  // Plane fit
  wire [47:0] normal;
  wire [17:0] trace;
  wire degenerate;
  wire [3:0] exponent;
  wire [32:0] determinant;

  fpf_plane_fit u_plane_fit (
    .clk(clk),
    .cov_xx(cov_xx),
    .cov_yy(cov_yy),
    .cov_zz(cov_zz),
    .cov_xy(cov_xy),
    .cov_xz(cov_xz),
    .cov_yz(cov_yz),
    .normal(normal),
    .trace(trace),
    .degenerate(degenerate),
    .exponent(exponent),
    .determinant(determinant)
  );

  // Cluster and snap
  wire [15:0] snap_depth;
  wire snap_found;
  wire [15:0] centre_depth;

  fpf_cluster_snap u_cluster_snap (
    .clk(clk),
    .depth(in_depth),
    .cfg_min_support(cfg_min_support),
    .snap_depth(snap_depth),
    .snap_found(snap_found),
    .centre_depth(centre_depth)
  );

  // Delays up to the classifier
  reg [47:0] point_pipe [1:POINT_DELAY];
  reg [TEST_START:1] unclassified_pipe;
  reg [3:0] count_pipe [COVARIANCE_LATENCY+1:TEST_START];
  reg [TEST_START:COVARIANCE_LATENCY+1] overflow_pipe;
  reg [15:0] snap_depth_pipe [CLUSTER_LATENCY+1:TEST_START];
  reg [15:0] centre_depth_pipe [CLUSTER_LATENCY+1:TEST_START];
  reg [TEST_START:CLUSTER_LATENCY+1] snap_found_pipe;

  always @(posedge clk) begin
    point_pipe[1] <= in_point[48*4 +: 48];
    for (i = 2; i <= POINT_DELAY; i = i + 1)
      point_pipe[i] <= point_pipe[i-1];
    unclassified_pipe[1] <= in_border || (in_depth[16*4 +: 16] == 16'd0);
    for (i = 2; i <= TEST_START; i = i + 1)
      unclassified_pipe[i] <= unclassified_pipe[i-1];
    count_pipe[COVARIANCE_LATENCY+1] <= count;
    overflow_pipe[COVARIANCE_LATENCY+1] <= overflow;
    for (i = COVARIANCE_LATENCY + 2; i <= TEST_START; i = i + 1) begin
      count_pipe[i] <= count_pipe[i-1];
      overflow_pipe[i] <= overflow_pipe[i-1];
    end
    snap_depth_pipe[CLUSTER_LATENCY+1] <= snap_depth;
    centre_depth_pipe[CLUSTER_LATENCY+1] <= centre_depth;
    snap_found_pipe[CLUSTER_LATENCY+1] <= snap_found;
    for (i = CLUSTER_LATENCY + 2; i <= TEST_START; i = i + 1) begin
      snap_depth_pipe[i] <= snap_depth_pipe[i-1];
      centre_depth_pipe[i] <= centre_depth_pipe[i-1];
      snap_found_pipe[i] <= snap_found_pipe[i-1];
    end
  end

  // Classifier
  fpf_classifier u_classifier (
    .clk(clk),
    .cfg_cos2(cfg_cos2),
    .cfg_tau(cfg_tau),
    .point(point_pipe[POINT_DELAY]),
    .normal(normal),
    .trace(trace),
    .degenerate(degenerate),
    .exponent(exponent),
    .count(count_pipe[TEST_START]),
    .overflow(overflow_pipe[TEST_START]),
    .depth(centre_depth_pipe[TEST_START]),
    .unclassified(unclassified_pipe[TEST_START]),
    .snap_depth(snap_depth_pipe[TEST_START]),
    .snap_found(snap_found_pipe[TEST_START]),
    .determinant(determinant),
    .out_depth(out_depth),
    .out_class(out_class)
  );

  // Valid marker
  reg [LATENCY:1] valid_pipe;

  always @(posedge clk) begin
    if (reset)
      valid_pipe <= {LATENCY{1'b0}};
    else
      valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY];

endmodule
