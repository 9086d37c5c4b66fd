# Timing ECO of the changed layout: setup and hold repair with every start
# cell fixed in place, then incremental routing of what the repair touched
source [file join [file dirname [info script]] .. .. flow settings common.tcl]
source [file join [file dirname [info script]] .. .. flow settings cts.tcl]
source [file join [file dirname [info script]] .. .. flow settings route.tcl]
source [file join [file dirname [info script]] .. .. flow settings finish.tcl]
source [file join [file dirname [info script]] .. .. flow layout_checks.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reroute.tcl]
load_checkpoint_corners 7_final
set_thread_count $route_threads
set reports $build/reports/8_eco
file mkdir $reports
set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $build/7_final.spef }
report_corners "before the timing ECO"

# Cells of the start layout, from its DEF
set start_cells {}
set file [open $build/0_start.def]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+- (\S+) (\S+)} $line -> name master] && ![string match FILLER* $master]} {
        dict set start_cells $name 1
    }
    if {[string match "END COMPONENTS*" $line]} break
}
close $file

# The start cells stay where they are. The released timing ECO held them
# only as locked, and legalisation still moved 24 of them beside its hold
# buffers, so here they are firm for the repair and legalisation.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
repair_timing -setup -setup_margin $eco_timing_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_timing_hold_margin -setup_margin $eco_timing_setup_margin -hold_missed_only
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }

# Every net of a new or resized cell is rerouted.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
puts "ECO timing: $changed cells new or resized, [llength $fixed] fixed, [dict size $touched] nets rerouted"
reroute_and_finish [dict keys $touched] 8_eco $reports
report_corners "after the timing ECO"
report_cell_mix

# Ends below zero after extraction fail the stage.
set misses {}
foreach scene [sta::scenes] {
    foreach {side label} {max setup min hold} {
        set paths [find_timing_paths -corner [$scene name] -path_delay $side -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        lappend misses ${label}_[$scene name] [llength $paths]
    }
}
write_checks $reports $misses a
