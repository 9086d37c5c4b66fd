# Spare cell settings

# Names of every spare instance and net start with this
set spare_prefix spare_

# Grid
# Clusters stand on a square grid anchored at the core's lower left corner,
# one to each grid cell whose rows cover at least the given share of it.
set spare_pitch 25.0
set spare_row_share 0.25

# Grid cells where these units hold at least the given share of the placed
# cells take the larger mix
set spare_dense_units {g_lane[0]. u_regs.}
set spare_dense_share 0.5

# Mix per cluster: kind, master, count in a plain and in a dense cluster, and
# the tie on its inputs. Each kind ties to the level that turns its series
# stack off, where it leaks least. Flop clock pins go to the core clock.
set spare_mix {
    inv2  INVx2_ASAP7_75t_L   2 3 low
    buf2  BUFx2_ASAP7_75t_L   1 1 low
    nand2 NAND2x1_ASAP7_75t_L 2 2 low
    nor2  NOR2x1_ASAP7_75t_L  2 2 high
    aoi21 AOI21x1_ASAP7_75t_L 1 1 low
    oai21 OAI21x1_ASAP7_75t_L 1 1 high
    aoi22 AOI22x1_ASAP7_75t_L 0 1 low
    oai22 OAI22x1_ASAP7_75t_L 0 1 high
    xor2  XOR2x1_ASAP7_75t_L  1 1 low
    sdfh  SDFHx1_ASAP7_75t_L  1 2 low
}

# Tie cells, one of each in every cluster
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# Spare flops of each clock hang behind one gate of their own, held closed
set spare_clocks {clk hclk}
set spare_gate ICGx1_ASAP7_75t_L

# The clusters nearest the register port take their flops on hclk
set spare_hclk_unit u_regs.
set spare_hclk_clusters 3

# Cells of a cluster are laid side by side in lines of at most this width, in um
set spare_line_width 3.0
