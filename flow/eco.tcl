# Timing ECO on the routed database: repair, legalise the new cells, reroute what they touch
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
source [file join [file dirname [info script]] settings eco.tcl]
load_checkpoint_corners 7_final
set_thread_count $route_threads
set reports $build/reports/8_eco
file mkdir $reports
set block [ord::get_db_block]

# Parasitics
# Sign-off's files count only where they are newer than the database.
foreach {corner signoff_corner} $signoff_corners {
    set spef $signoff_parasitics/$signoff_corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build/7_final.odb]} {
        set spef $build/7_final.spef
    }
    puts "ECO: $corner corner from $spef"
    read_spef -corner $corner $spef
}
report_corners "before the ECO"

proc save_eco {} {
    save_checkpoint 8_eco
    write_verilog -remove_cells $::physical_cells $::build/8_eco.v
    write_sdc $::build/8_eco.sdc
}

set failing 0
foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $eco_setup_margin
        || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $eco_hold_margin} {
        set failing 1
    }
}
if {!$failing} {
    puts "ECO: every end meets its margin, so the routed database goes through unchanged"
    save_eco
    file copy -force $build/7_final.spef $build/8_eco.spef
    exit
}

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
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
repair_timing -hold -hold_margin $eco_hold_margin

# Only new, resized and moved cells are legalised, and the rest is held.
set touched {}
set held {}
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
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach net [lindex $state 2] { dict set touched $net 1 }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
puts "ECO: [llength $held] cells held, [dict size $touched] nets touched"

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

save_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef $build/8_eco.spef
report_corners "after the ECO"
report_cell_mix
