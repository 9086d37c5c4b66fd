// We split the valid neighbour depths about the middle of their range and work out the
// mean of each cluster as its sum times a reciprocal from a table, for every pixel,
// since the flag is known only later. Only the foreground sum is masked, and the
// background takes the rest of the total. The centre depth is carried along for the lane.
module fpf_cluster_snap (
  input clk,
  input [143:0] depth,
  input [3:0] cfg_min_support,
  output reg [15:0] snap_depth,
  output reg snap_found,
  output reg [15:0] centre_depth
);

  localparam LATENCY = 8;

  integer i;

  // Neighbour depths
  wire [127:0] neighbours = {depth[143:80], depth[63:0]};

  // Stage 1: range of each half, total
  wire [127:0] low_candidate;
  wire [7:0] present;

  // An invalid neighbour enters the minimum as all ones and the maximum as zero, so it never wins.
  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : neighbour
      assign present[m] = |neighbours[16*m +: 16];
      assign low_candidate[16*m +: 16] = neighbours[16*m +: 16] | {16{!present[m]}};
    end
  endgenerate

  wire [15:0] low_01 = (low_candidate[15:0] < low_candidate[31:16]) ? low_candidate[15:0] : low_candidate[31:16];
  wire [15:0] low_23 = (low_candidate[47:32] < low_candidate[63:48]) ? low_candidate[47:32] : low_candidate[63:48];
  wire [15:0] low_45 = (low_candidate[79:64] < low_candidate[95:80]) ? low_candidate[79:64] : low_candidate[95:80];
  wire [15:0] low_67 = (low_candidate[111:96] < low_candidate[127:112]) ? low_candidate[111:96] : low_candidate[127:112];
  wire [15:0] high_01 = (neighbours[15:0] > neighbours[31:16]) ? neighbours[15:0] : neighbours[31:16];
  wire [15:0] high_23 = (neighbours[47:32] > neighbours[63:48]) ? neighbours[47:32] : neighbours[63:48];
  wire [15:0] high_45 = (neighbours[79:64] > neighbours[95:80]) ? neighbours[79:64] : neighbours[95:80];
  wire [15:0] high_67 = (neighbours[111:96] > neighbours[127:112]) ? neighbours[111:96] : neighbours[127:112];

  reg [18:0] total_next;
  reg [3:0] count_next;

  always @(*) begin
    total_next = 19'd0;
    count_next = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
      total_next = total_next + neighbours[16*i +: 16];
      count_next = count_next + {3'd0, present[i]};
    end
  end

  reg [15:0] low_first;
  reg [15:0] low_second;
  reg [15:0] high_first;
  reg [15:0] high_second;
  reg [127:0] neighbours_1;
  reg [18:0] total_1;
  reg [3:0] count_1;

  always @(posedge clk) begin
    low_first <= (low_01 < low_23) ? low_01 : low_23;
    low_second <= (low_45 < low_67) ? low_45 : low_67;
    high_first <= (high_01 > high_23) ? high_01 : high_23;
    high_second <= (high_45 > high_67) ? high_45 : high_67;
    neighbours_1 <= neighbours;
    total_1 <= total_next;
    count_1 <= count_next;
  end

  // Stage 2: midpoint
  wire [15:0] lowest = (low_first < low_second) ? low_first : low_second;
  wire [15:0] highest = (high_first > high_second) ? high_first : high_second;
  wire [16:0] bound_sum = lowest + highest;

  reg [15:0] middle;
  reg [127:0] neighbours_2;
  reg [18:0] total_2;
  reg [3:0] count_2;

  always @(posedge clk) begin
    middle <= bound_sum[16:1];
    neighbours_2 <= neighbours_1;
    total_2 <= total_1;
    count_2 <= count_1;
  end

  // Stage 3: foreground in pairs
  reg [67:0] near_pairs_next;
  reg [3:0] near_count_next;
  reg [7:0] near;

  always @(*) begin
    near_count_next = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
      near[i] = neighbours_2[16*i +: 16] <= middle;
      near_count_next = near_count_next + {3'd0, near[i] && (|neighbours_2[16*i +: 16])};
    end
    for (i = 0; i < 4; i = i + 1)
      near_pairs_next[17*i +: 17] = (near[2*i] ? {1'b0, neighbours_2[32*i +: 16]} : 17'd0)
                                  + (near[2*i+1] ? {1'b0, neighbours_2[32*i+16 +: 16]} : 17'd0);
  end

  reg [67:0] near_pairs;
  reg [3:0] near_count;
  reg [18:0] total_3;
  reg [3:0] count_3;

  always @(posedge clk) begin
    near_pairs <= near_pairs_next;
    near_count <= near_count_next;
    total_3 <= total_2;
    count_3 <= count_2;
  end

  // Stage 4: cluster sums and support
  wire [18:0] near_sum_next = near_pairs[16:0] + near_pairs[33:17] + near_pairs[50:34] + near_pairs[67:51];
  wire [18:0] far_sum_next = total_3 - near_pairs[16:0] - near_pairs[33:17] - near_pairs[50:34] - near_pairs[67:51];
  wire [3:0] far_count_next = count_3 - near_count;
  wire [3:0] needed = (cfg_min_support == 4'd0) ? 4'd1 : cfg_min_support;

  // A cluster of one takes its sum as its mean, so the reciprocal of 1 is left out.
  reg [15:0] near_reciprocal_next;
  reg [15:0] far_reciprocal_next;

  always @(*) begin
    case (near_count)
      4'd2: near_reciprocal_next = 16'd32768;
      4'd3: near_reciprocal_next = 16'd21845;
      4'd4: near_reciprocal_next = 16'd16384;
      4'd5: near_reciprocal_next = 16'd13107;
      4'd6: near_reciprocal_next = 16'd10922;
      4'd7: near_reciprocal_next = 16'd9362;
      4'd8: near_reciprocal_next = 16'd8192;
      default: near_reciprocal_next = 16'd0;
    endcase
    case (far_count_next)
      4'd2: far_reciprocal_next = 16'd32768;
      4'd3: far_reciprocal_next = 16'd21845;
      4'd4: far_reciprocal_next = 16'd16384;
      4'd5: far_reciprocal_next = 16'd13107;
      4'd6: far_reciprocal_next = 16'd10922;
      4'd7: far_reciprocal_next = 16'd9362;
      4'd8: far_reciprocal_next = 16'd8192;
      default: far_reciprocal_next = 16'd0;
    endcase
  end

  reg [18:0] near_sum;
  reg [18:0] far_sum;
  reg [15:0] near_reciprocal;
  reg [15:0] far_reciprocal;
  reg near_single_4;
  reg far_single_4;
  reg near_support_4;
  reg far_support_4;

  always @(posedge clk) begin
    near_sum <= near_sum_next;
    far_sum <= far_sum_next;
    near_reciprocal <= near_reciprocal_next;
    far_reciprocal <= far_reciprocal_next;
    near_single_4 <= near_count == 4'd1;
    far_single_4 <= far_count_next == 4'd1;
    near_support_4 <= near_count >= needed;
    far_support_4 <= far_count_next >= needed;
  end

  // Stage 5: mean products in three parts
  reg [24:0] near_low;
  reg [24:0] near_middle;
  reg [22:0] near_high;
  reg [24:0] far_low;
  reg [24:0] far_middle;
  reg [22:0] far_high;
  reg [15:0] near_sum_5;
  reg [15:0] far_sum_5;
  reg near_single_5;
  reg far_single_5;
  reg near_support_5;
  reg far_support_5;

  always @(posedge clk) begin
    near_low <= near_sum * near_reciprocal[5:0];
    near_middle <= near_sum * near_reciprocal[11:6];
    near_high <= near_sum * near_reciprocal[15:12];
    far_low <= far_sum * far_reciprocal[5:0];
    far_middle <= far_sum * far_reciprocal[11:6];
    far_high <= far_sum * far_reciprocal[15:12];
    near_sum_5 <= near_sum[15:0];
    far_sum_5 <= far_sum[15:0];
    near_single_5 <= near_single_4;
    far_single_5 <= far_single_4;
    near_support_5 <= near_support_4;
    far_support_5 <= far_support_4;
  end

  // Stage 6: rounded means
  wire [34:0] near_scaled = {near_high, 12'd0} + {near_middle, 6'd0} + near_low + 35'd32768;
  wire [34:0] far_scaled = {far_high, 12'd0} + {far_middle, 6'd0} + far_low + 35'd32768;

  reg [15:0] near_mean;
  reg [15:0] far_mean;
  reg near_usable;
  reg far_usable;

  always @(posedge clk) begin
    near_mean <= near_single_5 ? near_sum_5 : near_scaled[31:16];
    far_mean <= far_single_5 ? far_sum_5 : far_scaled[31:16];
    near_usable <= near_support_5;
    far_usable <= far_support_5;
  end

  // Centre depth
  reg [15:0] centre_pipe [1:7];

  always @(posedge clk) begin
    centre_pipe[1] <= depth[79:64];
    for (i = 2; i <= 7; i = i + 1)
      centre_pipe[i] <= centre_pipe[i-1];
    centre_depth <= centre_pipe[7];
  end

  // Stage 7: distances
  wire [16:0] near_above = {1'b0, centre_pipe[6]} - {1'b0, near_mean};
  wire [16:0] near_below = {1'b0, near_mean} - {1'b0, centre_pipe[6]};
  wire [16:0] far_above = {1'b0, centre_pipe[6]} - {1'b0, far_mean};
  wire [16:0] far_below = {1'b0, far_mean} - {1'b0, centre_pipe[6]};

  reg [15:0] near_distance;
  reg [15:0] far_distance;
  reg [15:0] near_mean_7;
  reg [15:0] far_mean_7;
  reg near_usable_7;
  reg far_usable_7;

  always @(posedge clk) begin
    near_distance <= near_above[16] ? near_below[15:0] : near_above[15:0];
    far_distance <= far_above[16] ? far_below[15:0] : far_above[15:0];
    near_mean_7 <= near_mean;
    far_mean_7 <= far_mean;
    near_usable_7 <= near_usable;
    far_usable_7 <= far_usable;
  end

  // Stage 8: nearer supported cluster, foreground on a tie
  always @(posedge clk) begin
    if (near_usable_7 && (!far_usable_7 || near_distance <= far_distance))
      snap_depth <= near_mean_7;
    else
      snap_depth <= far_mean_7;
    snap_found <= near_usable_7 || far_usable_7;
  end

endmodule
