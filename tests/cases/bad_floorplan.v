// Two SRAMs and one inverter, for a layout that breaks the floorplan targets
module bad_floorplan (input clk, input s_axis_tvalid, output m_axis_tvalid);
  INVx1_ASAP7_75t_R u_inv (.A(s_axis_tvalid), .Y(m_axis_tvalid));
  fakeram_256x64 u_left (.clk(clk));
  fakeram_256x64 u_right (.clk(clk));
endmodule
