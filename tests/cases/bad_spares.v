// Spare cluster c00_02 of a placed trial, with one spare output driving a load,
// one input left open, one flop on hclk, one flop outside the approved list and
// in a chain, and the next grid cell without spares
module bad_spares (input clk, input hclk);
  wire spare_c00_02_tie_low, spare_c00_02_tie_high, load_a;
  AOI21x1_ASAP7_75t_L spare_c00_02_aoi21_1 (.A1(spare_c00_02_tie_low), .A2(spare_c00_02_tie_low), .B(spare_c00_02_tie_low));
  AOI22x1_ASAP7_75t_L spare_c00_02_aoi22_1 (.A1(spare_c00_02_tie_low), .A2(spare_c00_02_tie_low), .B1(spare_c00_02_tie_low), .B2(spare_c00_02_tie_low));
  BUFx2_ASAP7_75t_L spare_c00_02_buf2_1 (.A(spare_c00_02_tie_low));
  INVx2_ASAP7_75t_L spare_c00_02_inv2_1 (.A(spare_c00_02_tie_low), .Y(load_a));
  INVx2_ASAP7_75t_L spare_c00_02_inv2_2 (.A(spare_c00_02_tie_low));
  INVx2_ASAP7_75t_L spare_c00_02_inv2_3 (.A(spare_c00_02_tie_low));
  NAND2x1_ASAP7_75t_L spare_c00_02_nand2_1 (.A(spare_c00_02_tie_low));
  NAND2x1_ASAP7_75t_L spare_c00_02_nand2_2 (.A(spare_c00_02_tie_low), .B(spare_c00_02_tie_low));
  NOR2x1_ASAP7_75t_L spare_c00_02_nor2_1 (.A(spare_c00_02_tie_high), .B(spare_c00_02_tie_high));
  NOR2x1_ASAP7_75t_L spare_c00_02_nor2_2 (.A(spare_c00_02_tie_high), .B(spare_c00_02_tie_high));
  OAI21x1_ASAP7_75t_L spare_c00_02_oai21_1 (.A1(spare_c00_02_tie_high), .A2(spare_c00_02_tie_high), .B(spare_c00_02_tie_high));
  OAI22x1_ASAP7_75t_L spare_c00_02_oai22_1 (.A1(spare_c00_02_tie_high), .A2(spare_c00_02_tie_high), .B1(spare_c00_02_tie_high), .B2(spare_c00_02_tie_high));
  SDFHx1_ASAP7_75t_SL spare_c00_02_sdfh_1 (.D(spare_c00_02_tie_low), .SE(spare_c00_02_tie_low), .SI(spare_c00_02_tie_low), .CLK(clk));
  SDFHx1_ASAP7_75t_L spare_c00_02_sdfh_2 (.D(spare_c00_02_tie_low), .SE(spare_c00_02_tie_low), .SI(spare_c00_02_tie_low), .CLK(hclk));
  TIEHIx1_ASAP7_75t_L spare_c00_02_tiehi (.H(spare_c00_02_tie_high));
  TIELOx1_ASAP7_75t_L spare_c00_02_tielo (.L(spare_c00_02_tie_low));
  XOR2x1_ASAP7_75t_L spare_c00_02_xor2_1 (.A(spare_c00_02_tie_low), .B(spare_c00_02_tie_low));
  INVx1_ASAP7_75t_R u_load (.A(load_a));
endmodule
