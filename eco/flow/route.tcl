# Placement of the new cells with every other cell held, incremental routing,
# fill and checks; the result is this build's finished layout, for the timing ECO
source [file join [file dirname [info script]] .. .. flow settings common.tcl]
source [file join [file dirname [info script]] .. .. flow settings cts.tcl]
source [file join [file dirname [info script]] .. .. flow settings route.tcl]
source [file join [file dirname [info script]] .. .. flow settings finish.tcl]
source [file join [file dirname [info script]] .. .. flow layout_checks.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint_corners 9_4_place
set_thread_count $route_threads
set reports $build/reports/7_final
file mkdir $reports
set block [ord::get_db_block]

# Nets that the logic, scan and clock steps changed
set touched {}
set file [open $build/touched_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set touched $name 1 }
}
close $file

# Every net of a new cell is rerouted too.
global_route -start_incremental
set new 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco_* $name] && ![string match $eco_new_registers $name]} continue
    incr new
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}

# Reroute the touched nets
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "ECO route: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Fill, checks, and the finished database with its extraction
filler_placement $filler_cells
global_connect
check_layout $reports
save_checkpoint 7_final
write_verilog -remove_cells $physical_cells $build/7_final.v
write_sdc $build/7_final.sdc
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
