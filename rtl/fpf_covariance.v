// We build the scaled covariance C = N*S - s*s^T from 12-bit offsets to the centre point.
// The off-diagonal terms come from the sums of squares of x+y, x+z and y+z, because
// C(u+v) = C(u) + C(v) + 2*C(u,v) and a squarer is about half the size of a multiplier.
// Every variable is squared and summed in pairs, summed in full, and scaled by N less its
// squared plain sum, so that no stage holds more than two squares and an adder.
module fpf_covariance (
  input clk,
  input [143:0] depth,
  input [431:0] point,
  output reg [29:0] cov_xx,
  output reg [29:0] cov_yy,
  output reg [29:0] cov_zz,
  output reg [29:0] cov_xy,
  output reg [29:0] cov_xz,
  output reg [29:0] cov_yz,
  output reg [3:0] count,
  output reg overflow
);

  localparam LATENCY = 5;

  // Offsets to the centre
  wire [15:0] centre_x = point[48*4 +: 16];
  wire [15:0] centre_y = point[48*4+16 +: 16];
  wire [15:0] centre_z = point[48*4+32 +: 16];

  wire [7:0] present;
  wire [7:0] too_far;
  wire [95:0] kept_x;
  wire [95:0] kept_y;
  wire [95:0] kept_z;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : neighbour
      localparam K = (m < 4) ? m : m + 1;

      wire signed [16:0] diff_x = $signed({point[48*K+15], point[48*K +: 16]}) - $signed({centre_x[15], centre_x});
      wire signed [16:0] diff_y = $signed({point[48*K+31], point[48*K+16 +: 16]}) - $signed({centre_y[15], centre_y});
      wire signed [16:0] diff_z = $signed({point[48*K+47], point[48*K+32 +: 16]}) - $signed({centre_z[15], centre_z});

      wire wide_x = (diff_x[16:11] != 6'b000000) && (diff_x[16:11] != 6'b111111);
      wire wide_y = (diff_y[16:11] != 6'b000000) && (diff_y[16:11] != 6'b111111);
      wire wide_z = (diff_z[16:11] != 6'b000000) && (diff_z[16:11] != 6'b111111);

      assign present[m] = |depth[16*K +: 16];
      assign too_far[m] = present[m] && (wide_x || wide_y || wide_z);

      // Invalid neighbours enter as zero offsets
      assign kept_x[12*m +: 12] = present[m] ? diff_x[11:0] : 12'd0;
      assign kept_y[12*m +: 12] = present[m] ? diff_y[11:0] : 12'd0;
      assign kept_z[12*m +: 12] = present[m] ? diff_z[11:0] : 12'd0;
    end
  endgenerate

  reg [3:0] valid_count;
  integer i;

  always @(*) begin
    valid_count = 4'd1;
    for (i = 0; i < 8; i = i + 1)
      valid_count = valid_count + {3'd0, present[i]};
  end

  // Point count and overflow flag
  reg [3:0] count_1;
  reg [3:0] count_2;
  reg [3:0] count_3;
  reg [3:0] count_4;
  reg overflow_1;
  reg overflow_2;
  reg overflow_3;
  reg overflow_4;

  always @(posedge clk) begin
    count_1 <= valid_count;
    count_2 <= count_1;
    count_3 <= count_2;
    count_4 <= count_3;
    count <= count_4;
    overflow_1 <= |too_far;
    overflow_2 <= overflow_1;
    overflow_3 <= overflow_2;
    overflow_4 <= overflow_3;
    overflow <= overflow_4;
  end

  // Variables x, y, z, x+y, x+z, y+z
  wire [185:0] scaled;

  genvar v;
  generate
    for (v = 0; v < 6; v = v + 1) begin : variable
      localparam WIDTH = (v < 3) ? 12 : 13;
      localparam PAIR = 2 * WIDTH;
      localparam SUM = 2 * WIDTH + 2;
      localparam TOTAL = WIDTH + 3;
      localparam SCALED = 2 * WIDTH + 5;

      wire [8*WIDTH-1:0] term_next;

      for (m = 0; m < 8; m = m + 1) begin : pick
        if (v == 0) begin : x
          assign term_next[WIDTH*m +: WIDTH] = kept_x[12*m +: 12];
        end else if (v == 1) begin : y
          assign term_next[WIDTH*m +: WIDTH] = kept_y[12*m +: 12];
        end else if (v == 2) begin : z
          assign term_next[WIDTH*m +: WIDTH] = kept_z[12*m +: 12];
        end else if (v == 3) begin : xy
          assign term_next[WIDTH*m +: WIDTH] = $signed(kept_x[12*m +: 12]) + $signed(kept_y[12*m +: 12]);
        end else if (v == 4) begin : xz
          assign term_next[WIDTH*m +: WIDTH] = $signed(kept_x[12*m +: 12]) + $signed(kept_z[12*m +: 12]);
        end else begin : yz
          assign term_next[WIDTH*m +: WIDTH] = $signed(kept_y[12*m +: 12]) + $signed(kept_z[12*m +: 12]);
        end
      end

      // Stage 1
      reg [8*WIDTH-1:0] term;

      always @(posedge clk)
        term <= term_next;

      // Stage 2: squares in pairs, plain sum
      reg [4*PAIR-1:0] pairs_next;
      reg signed [TOTAL-1:0] total_next;
      reg signed [PAIR:0] pair;
      integer k;

      always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
          pair = $signed(term[WIDTH*2*k +: WIDTH]) * $signed(term[WIDTH*2*k +: WIDTH])
               + $signed(term[WIDTH*(2*k+1) +: WIDTH]) * $signed(term[WIDTH*(2*k+1) +: WIDTH]);
          pairs_next[PAIR*k +: PAIR] = pair[PAIR-1:0];
        end
        total_next = {TOTAL{1'b0}};
        for (k = 0; k < 8; k = k + 1)
          total_next = total_next + $signed(term[WIDTH*k +: WIDTH]);
      end

      reg [4*PAIR-1:0] pairs;
      reg signed [TOTAL-1:0] total;

      always @(posedge clk) begin
        pairs <= pairs_next;
        total <= total_next;
      end

      // Stage 3: full sums
      reg [SUM-1:0] square_sum;
      reg [SCALED-1:0] total_squared;

      always @(posedge clk) begin
        square_sum <= pairs[0 +: PAIR] + pairs[PAIR +: PAIR] + pairs[2*PAIR +: PAIR] + pairs[3*PAIR +: PAIR];
        total_squared <= total * total;
      end

      // Stage 4: scale by N
      reg [SCALED-1:0] spread;

      always @(posedge clk)
        spread <= count_3 * square_sum - total_squared;

      assign scaled[31*v +: 31] = {{(31-SCALED){1'b0}}, spread};
    end
  endgenerate

  // Stage 5: off-diagonal terms
  // The halving is exact, as C(u+v) - C(u) - C(v) is always even.
  wire signed [32:0] double_xy = $signed({2'b00, scaled[123:93]}) - $signed({2'b00, scaled[30:0]}) - $signed({2'b00, scaled[61:31]});
  wire signed [32:0] double_xz = $signed({2'b00, scaled[154:124]}) - $signed({2'b00, scaled[30:0]}) - $signed({2'b00, scaled[92:62]});
  wire signed [32:0] double_yz = $signed({2'b00, scaled[185:155]}) - $signed({2'b00, scaled[61:31]}) - $signed({2'b00, scaled[92:62]});

  always @(posedge clk) begin
    cov_xx <= scaled[29:0];
    cov_yy <= scaled[60:31];
    cov_zz <= scaled[91:62];
    cov_xy <= double_xy[30:1];
    cov_xz <= double_xz[30:1];
    cov_yz <= double_yz[30:1];
  end

endmodule
