# Timing ECO on the routed database: repair, legalise the new cells, reroute what they touch
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
source [file join [file dirname [info script]] settings eco.tcl]
source [file join [file dirname [info script]] layout_checks.tcl]
load_checkpoint_corners 7_final
set_thread_count $route_threads
set reports $build/reports/8_eco
file mkdir $reports
set block [ord::get_db_block]

# A trial on a copy of the database may raise the margins.
foreach {name variable} {ECO_SETUP_MARGIN eco_setup_margin ECO_HOLD_MARGIN eco_hold_margin} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
puts "ECO: margins of $eco_setup_margin ps (setup) and $eco_hold_margin ps (hold)"

# Parasitics
# The finishing stage's extraction of this database serves both corners.
foreach corner {slow fast} { read_spef -corner $corner $build/7_final.spef }
report_corners "before the ECO"

proc margin_misses {} {
    set misses {}
    foreach scene [sta::scenes] {
        foreach {side margin label} [list max $::eco_setup_margin setup min $::eco_hold_margin hold] {
            set paths [find_timing_paths -corner [$scene name] -path_delay $side -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1]
            lappend misses ${label}_[$scene name] [llength $paths]
        }
    }
    return $misses
}

proc save_eco {} {
    save_checkpoint 8_eco
    write_verilog -remove_cells $::physical_cells $::build/8_eco.v
    write_sdc $::build/8_eco.sdc
}

set misses [margin_misses]
puts "ECO: ends below the margins: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
    puts "ECO: every end meets its margin, so the routed database goes through unchanged"
    save_eco
    file copy -force $build/7_final.spef $build/8_eco.spef
    file copy -force $build/reports/7_final/checks.txt $reports/checks.txt
    write_checks $reports $misses a
    exit
}

# Cells as they stand, fill left out
set before {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
# Hold repair pads only the ends that miss, and keeps the setup margin.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -hold_missed_only

# Only new, resized and moved cells are legalised, and the rest is held.
set touched {}
set held {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $state} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr changed
    foreach net [lindex $state 2] { dict set touched $net 1 }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
puts "ECO: $changed cells new, resized or removed, [llength $held] held, [dict size $touched] nets touched"

# Reroute the touched nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

filler_placement $filler_cells
global_connect

# Checks, database, and timing on the new extraction
check_layout $reports
save_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build/8_eco.spef }
report_corners "after the ECO"
report_cell_mix
set misses [margin_misses]
puts "ECO: ends below the margins after extraction: $misses"
write_checks $reports $misses a
