// We run the grazing and residual tests, merge the flags and pick the output depth and
// class. For the grazing test each of |n.P|, |n|^2 and |P|^2 is cut to 16 bits with its
// shift kept, so that every product stays within 16 x 16 (taken as two 16 x 8 halves) and
// the shifts are settled in one exact compare at the end. The |P|^2 side starts from the
// centre point two cycles ahead of the normal, and TAU * N^2 comes from a table that
// follows cfg_tau.
module fpf_classifier (
  input clk,
  input [15:0] cfg_cos2,
  input [15:0] cfg_tau,
  input [47:0] point,
  input [47:0] normal,
  input [17:0] trace,
  input degenerate,
  input [3:0] exponent,
  input [3:0] count,
  input overflow,
  input [15:0] depth,
  input unclassified,
  input [15:0] snap_depth,
  input snap_found,
  input [32:0] determinant,
  output reg [15:0] out_depth,
  output reg [1:0] out_class
);

  // The point arrives POINT_LEAD cycles before the normal, the determinant one cycle after.
  localparam POINT_LEAD = 2;
  localparam LATENCY = 6;

  integer i;

  // TAU * N^2 for N = 1 to 9
  // The table follows cfg_tau a cycle late, which is harmless because the configuration
  // is taken long before the first pixel of a frame.
  wire [22:0] tau_table [0:15];

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : table_entry
      if (entry >= 1 && entry <= 9) begin : used
        reg [22:0] value;

        always @(posedge clk)
          value <= cfg_tau * (entry * entry);

        assign tau_table[entry] = value;
      end else begin : unused
        assign tau_table[entry] = 23'd0;
      end
    end
  endgenerate

  // |P|^2 ahead of the normal
  wire signed [15:0] point_x = point[15:0];
  wire signed [15:0] point_y = point[31:16];
  wire signed [15:0] point_z = point[47:32];

  reg [30:0] point_x_square;
  reg [30:0] point_y_square;
  reg [30:0] point_z_square;
  reg [47:0] point_1;

  always @(posedge clk) begin
    point_x_square <= point_x * point_x;
    point_y_square <= point_y * point_y;
    point_z_square <= point_z * point_z;
    point_1 <= point;
  end

  reg [31:0] point_square;
  reg [47:0] point_2;

  always @(posedge clk) begin
    point_square <= point_x_square + point_y_square + point_z_square;
    point_2 <= point_1;
  end

  reg [4:0] point_shift_next;

  always @(*) begin
    point_shift_next = 5'd0;
    for (i = 16; i < 32; i = i + 1)
      if (point_square[i])
        point_shift_next = i - 15;
  end

  wire [31:0] point_reduced = point_square >> point_shift_next;

  // Stages from the normal
  wire signed [15:0] normal_x = normal[15:0];
  wire signed [15:0] normal_y = normal[31:16];
  wire signed [15:0] normal_z = normal[47:32];
  wire signed [15:0] centre_x = point_2[15:0];
  wire signed [15:0] centre_y = point_2[31:16];
  wire signed [15:0] centre_z = point_2[47:32];

  // Stage 1: dot product halves, squares
  reg signed [23:0] dot_x_low;
  reg signed [23:0] dot_x_high;
  reg signed [23:0] dot_y_low;
  reg signed [23:0] dot_y_high;
  reg signed [23:0] dot_z_low;
  reg signed [23:0] dot_z_high;
  reg [30:0] normal_x_square;
  reg [30:0] normal_y_square;
  reg [30:0] normal_z_square;
  reg [22:0] threshold;
  reg signed [17:0] trace_1;
  reg [3:0] exponent_1;
  reg early_flag_1;
  reg [15:0] point_mantissa;
  reg [4:0] point_shift_1;

  always @(posedge clk) begin
    dot_x_low <= normal_x * $signed({1'b0, centre_x[7:0]});
    dot_x_high <= normal_x * $signed(centre_x[15:8]);
    dot_y_low <= normal_y * $signed({1'b0, centre_y[7:0]});
    dot_y_high <= normal_y * $signed(centre_y[15:8]);
    dot_z_low <= normal_z * $signed({1'b0, centre_z[7:0]});
    dot_z_high <= normal_z * $signed(centre_z[15:8]);
    normal_x_square <= normal_x * normal_x;
    normal_y_square <= normal_y * normal_y;
    normal_z_square <= normal_z * normal_z;
    threshold <= tau_table[count];
    trace_1 <= trace;
    exponent_1 <= exponent;
    early_flag_1 <= (count < 4'd3) || overflow || degenerate;
    point_mantissa <= point_reduced[15:0];
    point_shift_1 <= point_shift_next;
  end

  // Stage 2: magnitudes, threshold products
  wire signed [33:0] dot_sum = (dot_x_high <<< 8) + dot_x_low
                             + (dot_y_high <<< 8) + dot_y_low
                             + (dot_z_high <<< 8) + dot_z_low;
  wire signed [33:0] dot_negated = -(dot_x_high <<< 8) - dot_x_low
                                 - (dot_y_high <<< 8) - dot_y_low
                                 - (dot_z_high <<< 8) - dot_z_low;

  reg [31:0] dot_magnitude;
  reg [31:0] normal_square;
  reg [23:0] cosine_low;
  reg [23:0] cosine_high;
  reg signed [31:0] limit_high;
  reg signed [32:0] limit_low;
  reg signed [47:0] determinant_scaled;
  reg [4:0] point_shift_2;
  reg early_flag_2;

  always @(posedge clk) begin
    if (dot_sum[33])
      dot_magnitude <= dot_negated[31:0];
    else
      dot_magnitude <= dot_sum[31:0];
    normal_square <= normal_x_square + normal_y_square + normal_z_square;
    cosine_low <= cfg_cos2 * point_mantissa[7:0];
    cosine_high <= cfg_cos2 * point_mantissa[15:8];
    limit_high <= $signed({1'b0, threshold}) * $signed(trace_1[17:9]);
    limit_low <= $signed({1'b0, threshold}) * $signed({1'b0, trace_1[8:0]});
    determinant_scaled <= $signed(determinant) <<< exponent_1;
    point_shift_2 <= point_shift_1;
    early_flag_2 <= early_flag_1;
  end

  // Stage 3: mantissas, residual test
  reg [4:0] dot_shift;
  reg [4:0] normal_shift;

  always @(*) begin
    dot_shift = 5'd0;
    normal_shift = 5'd0;
    for (i = 16; i < 32; i = i + 1) begin
      if (dot_magnitude[i])
        dot_shift = i - 15;
      if (normal_square[i])
        normal_shift = i - 15;
    end
  end

  wire [31:0] dot_reduced = dot_magnitude >> dot_shift;
  wire [31:0] normal_reduced = normal_square >> normal_shift;
  wire [31:0] cosine_product = {cosine_high, 8'd0} + cosine_low;
  wire signed [49:0] residual_margin = determinant_scaled - (limit_high <<< 9) - limit_low;

  reg [15:0] dot_mantissa;
  reg [15:0] normal_mantissa;
  reg [15:0] cosine_term;
  reg [4:0] dot_shift_3;
  reg [5:0] right_shift_3;
  reg residual_fail_3;
  reg early_flag_3;

  always @(posedge clk) begin
    dot_mantissa <= dot_reduced[15:0];
    normal_mantissa <= normal_reduced[15:0];
    cosine_term <= cosine_product[31:16];
    dot_shift_3 <= dot_shift;
    right_shift_3 <= normal_shift + point_shift_2;
    residual_fail_3 <= residual_margin > 50'sd0;
    early_flag_3 <= early_flag_2;
  end

  // Stage 4: grazing test sides
  reg [31:0] left_side;
  reg [23:0] right_low;
  reg [23:0] right_high;
  reg signed [6:0] scale_difference;
  reg early_flag_4;

  always @(posedge clk) begin
    left_side <= dot_mantissa * dot_mantissa;
    right_low <= cosine_term * normal_mantissa[7:0];
    right_high <= cosine_term * normal_mantissa[15:8];
    scale_difference <= $signed({1'b0, right_shift_3}) - $signed({1'b0, dot_shift_3, 1'b0});
    early_flag_4 <= early_flag_3 || residual_fail_3;
  end

  // Stage 5: align the sides
  // The scale difference lies in -32 to 32, so a 64-bit compare is exact.
  wire [31:0] right_side = {right_high, 8'd0} + right_low;
  wire [5:0] left_shift = -scale_difference[5:0];

  reg [63:0] left_aligned;
  reg [63:0] right_aligned;
  reg early_flag_5;

  always @(posedge clk) begin
    if (scale_difference[6]) begin
      left_aligned <= {32'd0, left_side} << left_shift;
      right_aligned <= {32'd0, right_side};
    end else begin
      left_aligned <= {32'd0, left_side};
      right_aligned <= {32'd0, right_side} << scale_difference[5:0];
    end
    early_flag_5 <= early_flag_4;
  end

  // Depths and markers held for stage 6
  reg [15:0] depth_pipe [1:5];
  reg [15:0] snap_depth_pipe [1:5];
  reg [5:1] unclassified_pipe;
  reg [5:1] snap_found_pipe;

  always @(posedge clk) begin
    depth_pipe[1] <= depth;
    snap_depth_pipe[1] <= snap_depth;
    unclassified_pipe[1] <= unclassified;
    snap_found_pipe[1] <= snap_found;
    for (i = 2; i <= 5; i = i + 1) begin
      depth_pipe[i] <= depth_pipe[i-1];
      snap_depth_pipe[i] <= snap_depth_pipe[i-1];
      unclassified_pipe[i] <= unclassified_pipe[i-1];
      snap_found_pipe[i] <= snap_found_pipe[i-1];
    end
  end

  // Stage 6: output sample
  wire flagged = early_flag_5 || (left_aligned < right_aligned);

  always @(posedge clk) begin
    if (unclassified_pipe[5]) begin
      out_depth <= depth_pipe[5];
      out_class <= 2'd3;
    end else if (!flagged) begin
      out_depth <= depth_pipe[5];
      out_class <= 2'd0;
    end else if (snap_found_pipe[5]) begin
      out_depth <= snap_depth_pipe[5];
      out_class <= 2'd1;
    end else begin
      out_depth <= 16'd0;
      out_class <= 2'd2;
    end
  end

endmodule
