# Fill, final checks, and the final database, netlist and SDC
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
source [file join [file dirname [info script]] layout_checks.tcl]
load_checkpoint_corners 6_route
set reports $build/reports/7_final
file mkdir $reports

# Fill
filler_placement $filler_cells
global_connect

# Checks
check_layout $reports

# Final database, netlist and constraints
# The DEF is written ahead of extraction, which drops the router's patches.
save_checkpoint 7_final
write_verilog -remove_cells $physical_cells $build/7_final.v
write_sdc $build/7_final.sdc

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
report_corners "extracted"
report_cell_mix
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
