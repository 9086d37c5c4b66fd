# gatesyn script for teesta_fpf
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out

set_thread_count 8

# Slow corner, every threshold; LVT first, so flops and clock gates default to it
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}
read_liberty $nldm/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Approved cells only
source $::env(KIT_DIR)/dont_use.tcl
# Flops are mapped to DFFHQN and swapped for SDFH after the floorplan, so the
# flop with a true output (no scan twin) and the scan flops stay out here.
lappend dont_use_cells DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
set_dont_use $dont_use_cells

# Registers as written, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_L
set_keep_hierarchy -all -across

# SLVT may make up at most 28% of the cells. Pricing the leakiest twin of each
# cell 10% larger (0.04 by default) keeps the netlist near 17% SLVT, and the
# layout's repair brings that down to about 10%.
set_layout_estimate -figures {leak_price 0.1}

read_rtl -top teesta_fpf -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
write_netlist -flat -paths $out/teesta_fpf.v
write_hints $out/hints

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks > $out/worst_path.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_self_check > $out/self_check.rpt
