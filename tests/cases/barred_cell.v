// One cell barred by each rule alone: a four-high stack, a fractional drive, an SLVT flop
module barred_cell (input clk, input a, input b, input c, input d, output q);
  wire n1;
  wire n2;
  wire n3;
  AND4x1_ASAP7_75t_R u_and (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  INVxp67_ASAP7_75t_R u_fraction (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R u_inv (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(q));
endmodule
