# Reports on a saved stage: timing at the slow corner, area, routability, power grid
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings report.tcl]
set stage $::env(STAGE)
load_checkpoint $stage
set reports $build/reports/$stage
file mkdir $reports

estimate_parasitics -placement

# Timing
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Area and cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# Routability by a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.3
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
# The report is written only where some gcell overflows.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set overflow [llength [lsearch -all [split [read [open $reports/congestion.rpt]] \n] *violation*]]
}

# Power and static drop, each SRAM at its Liberty power plus the sign-off allowance
report_power > $reports/power.rpt
foreach sram [get_cells -hierarchical -filter "ref_name == $macro_master" *] {
    set liberty [lindex [sta::instance_power $sram [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [get_full_name $sram] -power [expr {$liberty + $sram_extra_power}]
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set drop {}
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/$net.voltage.csv }
    puts $text
    regexp {Worstcase IR drop: *(\S+)} $text -> volts
    lappend drop $net [format %.2f [expr {100.0 * $volts / $supply_voltage}]]
}

set summary [open $reports/summary.txt w]
puts $summary [format "stage %s" $stage]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "standard_cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "congestion_markers %d" $overflow]
foreach {net pct} $drop { puts $summary "ir_drop_${net}_pct $pct" }
close $summary
puts [read [open $reports/summary.txt]]
