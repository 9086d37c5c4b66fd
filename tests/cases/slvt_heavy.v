// Every cell is approved, but 3 of 10 are SLVT (30%)
module slvt_heavy (input clk, input a, input b, output q);
  wire [8:0] n;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inv_0 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_buf_0 (.A(n[1]), .Y(n[2]));
  NOR2x1_ASAP7_75t_R u_nor (.A(n[2]), .B(a), .Y(n[3]));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_R u_buf_1 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L u_inv_2 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_buf_2 (.A(n[6]), .Y(n[7]));
  NAND2x1_ASAP7_75t_L u_nand_1 (.A(n[7]), .B(b), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n[8]), .QN(q));
endmodule
