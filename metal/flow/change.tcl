# Metal-only change on the 1.4 final database, saved as this folder's final stage (8_eco)
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
source [file join [file dirname [info script]] layout_checks.tcl]
foreach name {START_DB CHANGE_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_design_libraries
read_db $::env(START_DB)
read_sdc $sdc
source $platform/setRC.tcl
set_thread_count $route_threads
set reports $build/reports/8_eco
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers of the new wires
set change_layers M2-M5

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "$name is not in the database" }
    return $inst
}
proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    return $iterm
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Wire length and vias by layer over a set of nets
proc wire_by_layer {names} {
    set totals {}
    set shape [odb::dbShape]
    foreach name $names {
        set net [find_net $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                dict incr totals [$via getName]
            } else {
                set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
                dict set totals [[$shape getTechLayer] getName] \
                    [expr {([dict exists $totals [[$shape getTechLayer] getName]] ? [dict get $totals [[$shape getTechLayer] getName]] : 0) + double($length) / $::dbu}]
            }
        }
    }
    return $totals
}

# Every cell as it stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Change list
set gates {}
set moves {}
set file [open $::env(CHANGE_LIST)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        gate { lappend gates [lrange $words 1 end] }
        move { lappend moves [lrange $words 1 end] }
        signal - load - set {}
        default { error "change list: cannot read '$line'" }
    }
}
close $file
if {![llength $gates]} { error "change list: no gates" }
puts "Metal change: [llength $gates] spare gates and [llength $moves] moved pins"

# Kinds of spare and their masters
set kinds {inv2 INVx2 buf2 BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1}

global_route -start_incremental
set new_nets {}
set lost_nets {}
set gained_nets {}
set used {}
set tie_nets {}
set branches {}

# Spare gates
# A used spare's inputs leave their tie net, whose wire is then routed anew,
# because a wire left on a released pin would short it to the new net.
foreach gate $gates {
    set name [lindex $gate 0]
    set inst [find_inst [lindex $gate 1]]
    if {![regexp {^spare_c\d+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
        error "$name: [$inst getName] is not a spare"
    }
    if {[$inst getName] in $used} { error "$name: [$inst getName] is used twice" }
    lappend used [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $kind] || ![string match "[dict get $kinds $kind]_*" $master]} {
        error "$name: [$inst getName] is a $master"
    }
    $inst setDoNotTouch 0
    set location [centre $inst]
    foreach connection [lrange $gate 2 end] {
        if {![regexp {^(\w+)=(\S+)$} $connection -> pin net_name]} { error "$name: cannot read $connection" }
        set iterm [pin_of $inst $pin]
        set old [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$old eq "NULL" || ![string match spare_c*_tie_* [$old getName]]} {
                error "$name: [$inst getName]/$pin is not on a tie net"
            }
            $old setDoNotTouch 0
            dict set tie_nets [$old getName] 1
            dict set lost_nets [$old getName] 1
            $iterm disconnect
        } elseif {$old ne "NULL"} {
            error "$name: [$inst getName]/$pin already drives [$old getName]"
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            if {![string match metal_* $net_name]} { error "$name: no net $net_name" }
            set net [odb::dbNet_create $block $net_name]
            dict set new_nets $net_name 1
        } elseif {![dict exists $new_nets [$net getName]]} {
            dict set gained_nets [$net getName] 1
        }
        if {[dict exists $new_nets [$net getName]]} {
            $iterm connect $net
        } else {
            lappend branches $iterm $net
        }
        puts [format "Metal change: %-14s %s/%s on %s, spare at (%.1f, %.1f) um" \
            $name [$inst getName] $pin $net_name {*}$location]
    }
}

# Moved pins
foreach move $moves {
    lassign $move pin_name net_name
    set slash [string last / $pin_name]
    set inst [find_inst [string range $pin_name 0 $slash-1]]
    set iterm [pin_of $inst [string range $pin_name $slash+1 end]]
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "$pin_name is on no net" }
    set net [find_net $net_name]
    if {$net eq "NULL"} { error "no net $net_name for $pin_name" }
    dict set lost_nets [$old getName] 1
    $iterm disconnect
    $iterm connect $net
    puts "Metal change: $pin_name leaves [$old getName] for $net_name"
}

# Wire before the change, of every net that the change touches
set touched [lsort -unique [concat [dict keys $lost_nets] [dict keys $gained_nets]]]
set wire_before [wire_by_layer $touched]

# Routing
# Nets that lost a pin lose their whole wire, because a wire left on a
# released pin would short it to its new net. New and rerouted nets stay on
# M2 to M5, so that M1, M6 and M7 can keep their masks. A net that only gained
# a pin keeps its wire and gets a branch. The branches join after the
# incremental global route, which would otherwise take the wire off the whole
# net, and a net whose wire lies on M2 to M5 keeps to them.
foreach name [dict keys $lost_nets] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set routed [concat [dict keys $new_nets] [dict keys $lost_nets]]
foreach name [dict keys $gained_nets] {
    set layers [dict keys [wire_by_layer [list $name]]]
    if {[lsearch -regexp $layers {^(M[6789]|VIA(56|67|78|89))$}] < 0} { lappend routed $name }
}
set_net_routing -layers $change_layers [lmap name $routed { get_nets [string map {\\ ""} $name] }]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
foreach {iterm net} $branches { $iterm connect $net }
detailed_route -output_drc $reports/route_drc.rpt -bridge_antennas -verbose 1

# Tie nets keep their spares untouched
foreach name [dict keys $tie_nets] { [find_net $name] setDoNotTouch 1 }

# No cell may be added, removed, resized, moved or turned
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        puts "Metal change: FAIL, cell $name added"
        incr faults
    } elseif {[dict get $before $name] ne $state} {
        puts "Metal change: FAIL, cell $name changed from [dict get $before $name] to $state"
        incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    puts "Metal change: FAIL, [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
    incr faults
}

# Wire after the change
set wire_after [wire_by_layer [concat $touched [dict keys $new_nets]]]
set lines [list "layer\tbefore\tafter"]
foreach layer [lsort -unique [concat [dict keys $wire_before] [dict keys $wire_after]]] {
    set old [expr {[dict exists $wire_before $layer] ? [dict get $wire_before $layer] : 0}]
    set new [expr {[dict exists $wire_after $layer] ? [dict get $wire_after $layer] : 0}]
    lappend lines [format "%s\t%.2f\t%.2f" $layer $old $new]
}
set file [open $reports/wire_by_layer.tsv w]
puts $file [join $lines \n]
close $file
puts "Metal change: wire of the touched nets by layer (um, or vias), before and after"
puts [join $lines \n]
puts "Metal change: [llength $used] spares used, [dict size $new_nets] nets made, [dict size $lost_nets] rerouted, [dict size $gained_nets] branched"

# Checks, database and extraction
set wiring_faults [check_wiring -verbose]
puts "Metal change: $wiring_faults wiring faults"
check_layout $reports
write_checks $reports [list cells_changed $faults wiring_faults $wiring_faults] a
save_checkpoint 8_eco
write_verilog -remove_cells $physical_cells $build/8_eco.v
write_sdc $build/8_eco.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
if {$faults} { error "$faults cells were added, removed or changed" }
