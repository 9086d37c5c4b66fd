// We bring C to 16 bits with one shared exponent, form its adjugate, and bring that to
// 16 bits the same way, which gives the normal (the adjugate column of the largest
// diagonal entry), the determinant and the trace. A 16 x 16 product does not fit in one
// cycle, so each general product is taken as two 16 x 8 halves that the next stage adds
// up with the rest of its sum. The normal, trace, degenerate flag and exponent leave one
// cycle ahead of the determinant.
module fpf_plane_fit (
  input clk,
  input [29:0] cov_xx,
  input [29:0] cov_yy,
  input [29:0] cov_zz,
  input [29:0] cov_xy,
  input [29:0] cov_xz,
  input [29:0] cov_yz,
  output reg [47:0] normal,
  output reg [17:0] trace,
  output reg degenerate,
  output reg [3:0] exponent,
  output reg [32:0] determinant
);

  localparam LATENCY = 6;
  localparam NORMAL_LATENCY = 5;

  integer i;

  // Stage 1: normalise C
  wire [28:0] spread_cov = cov_xx[28:0]
                         | cov_yy[28:0]
                         | cov_zz[28:0]
                         | (cov_xy[28:0] ^ {29{cov_xy[29]}})
                         | (cov_xz[28:0] ^ {29{cov_xz[29]}})
                         | (cov_yz[28:0] ^ {29{cov_yz[29]}});

  reg [3:0] shift_cov;

  always @(*) begin
    shift_cov = 4'd0;
    for (i = 15; i < 29; i = i + 1)
      if (spread_cov[i])
        shift_cov = i - 14;
  end

  wire [28:0] shifted_xx = cov_xx[28:0] >> shift_cov;
  wire [28:0] shifted_yy = cov_yy[28:0] >> shift_cov;
  wire [28:0] shifted_zz = cov_zz[28:0] >> shift_cov;
  wire signed [29:0] shifted_xy = $signed(cov_xy) >>> shift_cov;
  wire signed [29:0] shifted_xz = $signed(cov_xz) >>> shift_cov;
  wire signed [29:0] shifted_yz = $signed(cov_yz) >>> shift_cov;

  // We keep 15 bits for the diagonal of c, because C never has a negative diagonal.
  // With that, every adjugate entry fits in 32 signed bits.
  reg [14:0] c_xx;
  reg [14:0] c_yy;
  reg [14:0] c_zz;
  reg signed [15:0] c_xy;
  reg signed [15:0] c_xz;
  reg signed [15:0] c_yz;
  reg [3:0] exponent_1;

  always @(posedge clk) begin
    c_xx <= shifted_xx[14:0];
    c_yy <= shifted_yy[14:0];
    c_zz <= shifted_zz[14:0];
    c_xy <= shifted_xy[15:0];
    c_xz <= shifted_xz[15:0];
    c_yz <= shifted_yz[15:0];
    exponent_1 <= shift_cov;
  end

  // Each c is the whole factor of at most two products, to spread its load.
  wire signed [15:0] xx_whole = {1'b0, c_xx};
  wire signed [15:0] yy_whole = {1'b0, c_yy};
  wire signed [15:0] zz_whole = {1'b0, c_zz};
  wire signed [8:0] xy_low = {1'b0, c_xy[7:0]};
  wire signed [7:0] xy_high = c_xy[15:8];
  wire signed [8:0] xz_low = {1'b0, c_xz[7:0]};
  wire signed [7:0] xz_high = c_xz[15:8];
  wire signed [8:0] yz_low = {1'b0, c_yz[7:0]};
  wire signed [7:0] yz_high = c_yz[15:8];

  // Stage 2: adjugate products in halves
  reg [22:0] zz_yy_low;
  reg [21:0] zz_yy_high;
  reg [22:0] xx_zz_low;
  reg [21:0] xx_zz_high;
  reg [22:0] yy_xx_low;
  reg [21:0] yy_xx_high;
  reg [30:0] yz_square;
  reg [30:0] xz_square;
  reg [30:0] xy_square;
  reg signed [23:0] xz_yz_low;
  reg signed [23:0] xz_yz_high;
  reg signed [23:0] zz_xy_low;
  reg signed [23:0] zz_xy_high;
  reg signed [23:0] yz_xy_low;
  reg signed [23:0] yz_xy_high;
  reg signed [23:0] yy_xz_low;
  reg signed [23:0] yy_xz_high;
  reg signed [23:0] xy_xz_low;
  reg signed [23:0] xy_xz_high;
  reg signed [23:0] xx_yz_low;
  reg signed [23:0] xx_yz_high;

  always @(posedge clk) begin
    zz_yy_low <= c_zz * c_yy[7:0];
    zz_yy_high <= c_zz * c_yy[14:8];
    xx_zz_low <= c_xx * c_zz[7:0];
    xx_zz_high <= c_xx * c_zz[14:8];
    yy_xx_low <= c_yy * c_xx[7:0];
    yy_xx_high <= c_yy * c_xx[14:8];
    yz_square <= c_yz * c_yz;
    xz_square <= c_xz * c_xz;
    xy_square <= c_xy * c_xy;
    xz_yz_low <= c_xz * yz_low;
    xz_yz_high <= c_xz * yz_high;
    zz_xy_low <= zz_whole * xy_low;
    zz_xy_high <= zz_whole * xy_high;
    yz_xy_low <= c_yz * xy_low;
    yz_xy_high <= c_yz * xy_high;
    yy_xz_low <= yy_whole * xz_low;
    yy_xz_high <= yy_whole * xz_high;
    xy_xz_low <= c_xy * xz_low;
    xy_xz_high <= c_xy * xz_high;
    xx_yz_low <= xx_whole * yz_low;
    xx_yz_high <= xx_whole * yz_high;
  end

  // Stage 3: adjugate
  reg signed [31:0] adj_xx;
  reg signed [31:0] adj_yy;
  reg signed [31:0] adj_zz;
  reg signed [31:0] adj_xy;
  reg signed [31:0] adj_xz;
  reg signed [31:0] adj_yz;

  always @(posedge clk) begin
    adj_xx <= $signed({1'b0, zz_yy_high, 8'd0}) + $signed({1'b0, zz_yy_low}) - $signed({1'b0, yz_square});
    adj_yy <= $signed({1'b0, xx_zz_high, 8'd0}) + $signed({1'b0, xx_zz_low}) - $signed({1'b0, xz_square});
    adj_zz <= $signed({1'b0, yy_xx_high, 8'd0}) + $signed({1'b0, yy_xx_low}) - $signed({1'b0, xy_square});
    adj_xy <= (xz_yz_high <<< 8) + xz_yz_low - (zz_xy_high <<< 8) - zz_xy_low;
    adj_xz <= (yz_xy_high <<< 8) + yz_xy_low - (yy_xz_high <<< 8) - yy_xz_low;
    adj_yz <= (xy_xz_high <<< 8) + xy_xz_low - (xx_yz_high <<< 8) - xx_yz_low;
  end

  // Stage 4: normalise the adjugate
  wire [30:0] spread_adj = (adj_xx[30:0] ^ {31{adj_xx[31]}})
                         | (adj_yy[30:0] ^ {31{adj_yy[31]}})
                         | (adj_zz[30:0] ^ {31{adj_zz[31]}})
                         | (adj_xy[30:0] ^ {31{adj_xy[31]}})
                         | (adj_xz[30:0] ^ {31{adj_xz[31]}})
                         | (adj_yz[30:0] ^ {31{adj_yz[31]}});

  reg [4:0] shift_adj;

  always @(*) begin
    shift_adj = 5'd0;
    for (i = 15; i < 31; i = i + 1)
      if (spread_adj[i])
        shift_adj = i - 14;
  end

  wire signed [31:0] scaled_xx = adj_xx >>> shift_adj;
  wire signed [31:0] scaled_yy = adj_yy >>> shift_adj;
  wire signed [31:0] scaled_zz = adj_zz >>> shift_adj;
  wire signed [31:0] scaled_xy = adj_xy >>> shift_adj;
  wire signed [31:0] scaled_xz = adj_xz >>> shift_adj;
  wire signed [31:0] scaled_yz = adj_yz >>> shift_adj;

  reg signed [15:0] a_xx;
  reg signed [15:0] a_yy;
  reg signed [15:0] a_zz;
  reg signed [15:0] a_xy;
  reg signed [15:0] a_xz;
  reg signed [15:0] a_yz;

  always @(posedge clk) begin
    a_xx <= scaled_xx[15:0];
    a_yy <= scaled_yy[15:0];
    a_zz <= scaled_zz[15:0];
    a_xy <= scaled_xy[15:0];
    a_xz <= scaled_xz[15:0];
    a_yz <= scaled_yz[15:0];
  end

  // First row of c and e1 held for stage 5
  reg [14:0] c_xx_2;
  reg signed [15:0] c_xy_2;
  reg signed [15:0] c_xz_2;
  reg [14:0] c_xx_3;
  reg signed [15:0] c_xy_3;
  reg signed [15:0] c_xz_3;
  reg [14:0] c_xx_4;
  reg signed [15:0] c_xy_4;
  reg signed [15:0] c_xz_4;
  reg [3:0] exponent_2;
  reg [3:0] exponent_3;
  reg [3:0] exponent_4;

  always @(posedge clk) begin
    c_xx_2 <= c_xx;
    c_xy_2 <= c_xy;
    c_xz_2 <= c_xz;
    c_xx_3 <= c_xx_2;
    c_xy_3 <= c_xy_2;
    c_xz_3 <= c_xz_2;
    c_xx_4 <= c_xx_3;
    c_xy_4 <= c_xy_3;
    c_xz_4 <= c_xz_3;
    exponent_2 <= exponent_1;
    exponent_3 <= exponent_2;
    exponent_4 <= exponent_3;
  end

  // Stage 5: normal, trace, determinant halves
  wire x_largest = (a_xx >= a_yy) && (a_xx >= a_zz);
  wire y_largest = !x_largest && (a_yy >= a_zz);

  reg signed [23:0] xx_low_product;
  reg signed [22:0] xx_high_product;
  reg signed [23:0] xy_low_product;
  reg signed [23:0] xy_high_product;
  reg signed [23:0] xz_low_product;
  reg signed [23:0] xz_high_product;

  always @(posedge clk) begin
    if (x_largest)
      normal <= {a_xz, a_xy, a_xx};
    else if (y_largest)
      normal <= {a_yz, a_yy, a_xy};
    else
      normal <= {a_zz, a_yz, a_xz};
    degenerate <= (a_xx <= 16'sd0) && (a_yy <= 16'sd0) && (a_zz <= 16'sd0);
    trace <= a_xx + a_yy + a_zz;
    exponent <= exponent_4;
    xx_low_product <= a_xx * $signed({1'b0, c_xx_4[7:0]});
    xx_high_product <= a_xx * $signed({1'b0, c_xx_4[14:8]});
    xy_low_product <= a_xy * $signed({1'b0, c_xy_4[7:0]});
    xy_high_product <= a_xy * $signed(c_xy_4[15:8]);
    xz_low_product <= a_xz * $signed({1'b0, c_xz_4[7:0]});
    xz_high_product <= a_xz * $signed(c_xz_4[15:8]);
  end

  // Stage 6: determinant
  always @(posedge clk)
    determinant <= (xx_high_product <<< 8) + xx_low_product
                 + (xy_high_product <<< 8) + xy_low_product
                 + (xz_high_product <<< 8) + xz_low_product;

endmodule
