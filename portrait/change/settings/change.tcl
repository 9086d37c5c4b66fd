# Change stage settings

# New and rerouted nets stay on M2 to M5, so that M1, M6 and M7 keep their masks
set change_layers M2-M5

# The router's result depends on its thread count, so it is fixed here.
set change_threads 4

# Kinds of cluster spare and the start of their masters' names
set spare_kinds {
    inv2  INVx2
    buf2  BUFx2
    nand2 NAND2x1
    nor2  NOR2x1
    aoi21 AOI21x1
    oai21 OAI21x1
    aoi22 AOI22x1
    oai22 OAI22x1
    xor2  XOR2x1
    sdfh  SDFHx1
}

# The tree builder resizes the spare clock gates (an ICGx1 may come out as an
# ICGx8DC), so any ICG master stands for one.
set spare_gate_master ICG

# Pins that a gate line may move, by kind. A flop's clock stays on its gated
# clock net, and a clock gate keeps its clock and gated clock.
set spare_fixed_pins {sdfh {CLK SI SE} gate {CLK GCLK}}

# Cells that the tree builder puts between a spare gate and its flops
set clock_tree_cells {BUFx*}
