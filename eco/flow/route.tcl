# Placement of the new cells with every other cell held, incremental routing,
# fill and checks; the result is this build's finished layout, for the timing ECO
source [file join [file dirname [info script]] .. .. flow settings common.tcl]
source [file join [file dirname [info script]] .. .. flow settings cts.tcl]
source [file join [file dirname [info script]] .. .. flow settings route.tcl]
source [file join [file dirname [info script]] .. .. flow settings finish.tcl]
source [file join [file dirname [info script]] .. .. flow layout_checks.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reroute.tcl]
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

set rerouted [reroute_and_finish [dict keys $touched] 7_final $reports]
puts "ECO route: $rerouted nets rerouted"
report_corners "extracted"
report_cell_mix
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/hold_$corner.rpt
}
