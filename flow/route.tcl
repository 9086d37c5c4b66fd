# Global route, timing repair on the routes, antennas, detailed route
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
load_checkpoint_corners 5_cts
set_thread_count $route_threads
set reports $build/reports/6_route
file mkdir $reports

# Global route
# Congestion is not allowed, so the router stops with an error where any
# overflow remains.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "at global route"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_vt_swap
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair at global route"
report_cell_mix

# Antennas
# The platform's technology LEF carries no antenna rules and the kit has no
# diode cell, so a check that finds something is repaired with jumpers only.
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
    repair_antennas -jumper_only
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_routed.rpt

save_checkpoint 6_route
