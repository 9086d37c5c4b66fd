# Fill, final checks, and the final database, netlist and SDC
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
load_checkpoint_corners 6_route
set reports $build/reports/7_final
file mkdir $reports
set block [ord::get_db_block]

# Fill
filler_placement $filler_cells
global_connect

# Checks
# A failed check is written down and the stage goes on, so that the database
# and its views stay available. The make target fails on any FAIL line.
set checks {}

# The report file is written only where faults are found.
file delete $reports/placement.rpt
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt}]
lappend checks placement_faults [expr {$failed || [file exists $reports/placement.rpt]}]

set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set site [[lindex [$block getRows] 0] getSite]
lappend checks empty_sites [expr {round(($row_area - $cell_area) / ([$site getWidth] * [$site getHeight]))}]

# Markers between fixed shapes alone (macros and supply nets) are listed in
# the report but not counted, as the router and sign-off do not count them.
drt::check_drc -output_file $reports/drc.rpt
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
}
set markers 0
set fixed 0
set file [open $reports/drc.rpt]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
    set routed 0
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)} $source -> name] && $name ni $supplies} { set routed 1 }
    }
    if {$routed} { incr markers } else { incr fixed }
}
close $file
lappend checks router_drc $markers
puts "Router DRC: $markers markers on routed nets, $fixed between fixed shapes alone"

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
lappend checks unrouted_nets [llength $unrouted]
foreach name [lrange $unrouted 0 19] { puts "Unrouted: $name" }

set lines {}
foreach {name value} $checks {
    lappend lines [format "%-18s %6d  %s" $name $value [expr {$value == 0 ? "PASS" : "FAIL"}]]
}
set summary [open $reports/checks.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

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
