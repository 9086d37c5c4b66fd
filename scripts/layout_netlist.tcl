# Verilog netlist of a placed or routed DEF, without taps, fill and decaps
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*} $::env(NETLIST)
