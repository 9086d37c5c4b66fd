# Metal-only change on the 1.6 final database, saved as this folder's final stage (8_eco)
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
source [file join [file dirname [info script]] settings change.tcl]
source [file join [file dirname [info script]] layout_checks.tcl]
foreach name {START_DB CHANGE_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_design_libraries
read_db $::env(START_DB)
read_sdc $sdc
source $platform/setRC.tcl
set_thread_count $change_threads
set reports $build/reports/8_eco
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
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

# The spare clock gate that clocks a flop, through the tree builder's buffers
proc gate_of_flop {inst} {
    set net [[pin_of $inst CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} break
        set driver [lindex $drivers 0]
        set cell [$driver getInst]
        if {[regexp {^spare_gate_\w+$} [$cell getName]] && [[$driver getMTerm] getName] eq "GCLK"} {
            return $cell
        }
        if {[lsearch -glob $::clock_tree_cells [[$cell getMaster] getName]] < 0} break
        set net [[pin_of $cell A] getNet]
    }
    error "[$inst getName]/CLK is not behind a spare clock gate"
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
        signal - load - set - register {}
        default { error "change list: cannot read '$line'" }
    }
}
close $file
if {![llength $gates]} { error "change list: no gates" }
puts "Metal change: [llength $gates] spare gates and [llength $moves] moved pins"

global_route -start_incremental
set new_nets {}
set lost_nets {}
set gained_nets {}
set used {}
set tie_nets {}
set branches {}
set flop_clocks {}

# Spare gates
# A used spare's inputs leave their tie net, whose wire is then routed anew,
# because a wire left on a released pin would short it to the new net. Tie
# nets are dont_touch, so each is released before its pin moves and held
# again after routing.
foreach gate $gates {
    set name [lindex $gate 0]
    set inst [find_inst [lindex $gate 1]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(spare_c\d+_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> tag kind]} {
        if {![dict exists $spare_kinds $kind] || ![string match "[dict get $spare_kinds $kind]_*" $master]} {
            error "$name: [$inst getName] is a $master"
        }
        set own_ties [list ${tag}_tie_low ${tag}_tie_high]
    } elseif {[regexp {^spare_gate_(\w+)$} [$inst getName] -> clock] && ![string match *_tielo $clock]} {
        if {![string match "${spare_gate_master}*" $master]} { error "$name: [$inst getName] is a $master" }
        set kind gate
        set own_ties [list spare_gate_${clock}_tie_low]
    } else {
        error "$name: [$inst getName] is not a spare"
    }
    if {[$inst getName] in $used} { error "$name: [$inst getName] is used twice" }
    lappend used [$inst getName]
    set fixed [expr {[dict exists $spare_fixed_pins $kind] ? [dict get $spare_fixed_pins $kind] : {}}]
    if {$kind eq "sdfh"} {
        set spare_gate [gate_of_flop $inst]
        dict set flop_clocks [$inst getName] [list [net_name [pin_of $inst CLK]] [$spare_gate getName]]
        puts "Metal change: $name [$inst getName] is clocked by [$spare_gate getName] on [net_name [pin_of $inst CLK]]"
    }
    $inst setDoNotTouch 0
    set location [centre $inst]
    foreach connection [lrange $gate 2 end] {
        if {![regexp {^(\w+)=(\S+)$} $connection -> pin net_name]} { error "$name: cannot read $connection" }
        if {$pin in $fixed} { error "$name: [$inst getName]/$pin keeps its net and cannot be listed" }
        set iterm [pin_of $inst $pin]
        set old [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$old eq "NULL" || [$old getName] ni $own_ties} {
                error "$name: [$inst getName]/$pin is not on its own tie net"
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
        # A pin may also join another cluster's tie net (an enable held high),
        # which is then released as well.
        if {[regexp {^spare_(c\d+_\d+|gate_\w+)_tie_(low|high)$} [$net getName]]} {
            if {[$iterm isOutputSignal]} { error "$name: [$inst getName]/$pin cannot drive a tie net" }
            $net setDoNotTouch 0
            dict set tie_nets [$net getName] 1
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

# A used flop behind a gate whose enable and test enable both stay tied
# never loads. Such a layout is valid (a later change may open the gate), so
# it is told, not refused.
dict for {flop clock} $flop_clocks {
    set spare_gate [lindex $clock 1]
    if {$spare_gate ni $used} {
        set tie ${spare_gate}_tie_low
        set inst [find_inst $spare_gate]
        if {[net_name [pin_of $inst ENA]] eq $tie && [net_name [pin_of $inst SE]] eq $tie} {
            puts "Metal change: note, $spare_gate stays closed, so $flop never loads"
        }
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
    if {[$old isDoNotTouch]} { error "$pin_name is on [$old getName], which is dont_touch" }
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
# released pin would short it to its new net. A net that only gained a pin
# keeps its wire and gets a branch. The branches join after the incremental
# global route, which would otherwise take the wire off the whole net, and a
# net whose wire lies on M2 to M5 keeps to them.
foreach name [dict keys $lost_nets] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set routed [concat [dict keys $new_nets] [dict keys $lost_nets]]
foreach name [dict keys $gained_nets] {
    set layers [dict keys [wire_by_layer [list $name]]]
    if {[lsearch -regexp $layers {^(M[6789]|VIA(56|67|78|89))$}] < 0} { lappend routed $name }
}
run_hook change/routing_layers
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
foreach {iterm net} $branches { $iterm connect $net }
detailed_route -output_drc $reports/route_drc.rpt -bridge_antennas -verbose 1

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

# Every used flop keeps its clock net and its gate
set clock_faults 0
dict for {flop clock} $flop_clocks {
    set inst [find_inst $flop]
    set now [list [net_name [pin_of $inst CLK]] [[gate_of_flop $inst] getName]]
    if {$now ne $clock} {
        puts "Metal change: FAIL, $flop clocked by $now, was $clock"
        incr clock_faults
    }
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
run_hook change/wiring_faults
puts "Metal change: $wiring_faults wiring faults"
check_layout $reports
write_checks $reports [list cells_changed $faults clocks_changed $clock_faults wiring_faults $wiring_faults] a
save_checkpoint 8_eco
write_verilog -remove_cells $physical_cells $build/8_eco.v
write_sdc $build/8_eco.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
if {$faults || $clock_faults} { error "$faults cells and $clock_faults flop clocks were changed" }
