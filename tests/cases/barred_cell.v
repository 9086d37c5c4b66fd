// Holds one four-high stack and one SLVT flop, both outside the approved list
module barred_cell (input clk, input a, input b, input c, input d, output q);
  wire n1;
  wire n2;
  NAND4xp75_ASAP7_75t_R u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
