# Scan for the new registers: SDFH flops, test enables, and links in the nearest chains
source [file join [file dirname [info script]] .. .. flow settings common.tcl]
source [file join [file dirname [info script]] .. .. flow settings scan.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_design_libraries
read_db $build/9_1_logic.odb
source $build/logic_pending.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set touched [open $build/touched_nets.txt a]
proc touch {net} {
    if {$net ne "NULL"} { puts $::touched [$net getName] }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Scan-enable leaves: the nets that feed test-enable pins, each with the
# places of its loads
set enable_leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    dict lappend enable_leaves [$net getName] [centre $inst]
}

proc nearest_enable {inst} {
    set here [centre $inst]
    set best ""
    set best_distance inf
    dict for {name places} $::enable_leaves {
        foreach place $places {
            set d [distance $here $place]
            if {$d < $best_distance} { set best_distance $d; set best $name }
        }
    }
    [ord::get_db_block] findNet $best
}

# New flops become SDFH in place, like the released scan swap
set new_flops {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $eco_new_registers $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R)$} $master -> drive vt]} {
        error "new flop $name is a $master, which has no scan twin here"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    set enable [nearest_enable $inst]
    [$inst findITerm SE] connect $enable
    touch $enable
    lappend new_flops $inst
    incr swapped
}

# Test enables of the new clock gates
foreach item $pending_scan_pins {
    lassign $item name pin
    set inst [$block findInst $name]
    set enable [nearest_enable $inst]
    [$inst findITerm $pin] connect $enable
    touch $enable
}
puts "ECO scan: $swapped flops swapped for SDFH, [llength $pending_scan_pins] clock gates on scan_en"

# Released chains, as the scan stage wrote them
set chains {}
set chain_of {}
set file [open $eco_released_chains]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) \d+ (\S+) (\S+)} $line -> index clock scan_in scan_out]} {
        dict set chains $index [list $clock $scan_in $scan_out {}]
        set current $index
    } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
        set entry [dict get $chains $current]
        lset entry 3 [concat [lindex $entry 3] [list $flop]]
        dict set chains $current $entry
    }
}
close $file

# The new flops are shared among the clk chains so that the chains stay
# within one flop of each other, as the scan stage left them. In a serpentine
# of 10 um bands, each run of new flops goes into the chain of the released
# flop nearest the run's middle, behind that flop, so that the links stay
# short.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keyed {}
foreach inst $new_flops {
    lassign [centre $inst] x y
    set band [expr {int(($y - [$core yMin]) / (10.0 * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

set lengths {}
dict for {index entry} $chains {
    if {[lindex $entry 0] eq "clk"} { lappend lengths [list $index [llength [lindex $entry 3]]] }
}
set total [expr {[llength $ordered] + [tcl::mathop::+ {*}[lmap item $lengths { lindex $item 1 }]]}]
set base [expr {$total / [llength $lengths]}]
set longer [expr {$total % [llength $lengths]}]
set share {}
set rank 0
foreach item [lsort -integer -decreasing -index 1 $lengths] {
    lassign $item index length
    set target [expr {$rank < $longer ? $base + 1 : $base}]
    if {$target < $length} { error "chain $index is already longer than its share" }
    if {$target > $length} { dict set share $index [expr {$target - $length}] }
    incr rank
}

set position 0
while {$position < [llength $ordered]} {
    set middle [centre [lindex $ordered [expr {min($position + 2, [llength $ordered] - 1)}]]]
    set best ""
    set best_distance inf
    dict for {index count} $share {
        foreach flop [lindex [dict get $chains $index] 3] {
            set d [distance $middle [centre [$block findInst $flop]]]
            if {$d < $best_distance} { set best_distance $d; set best [list $index $flop] }
        }
    }
    lassign $best index after
    set group [lrange $ordered $position [expr {$position + [dict get $share $index] - 1}]]
    incr position [llength $group]
    dict unset share $index
    set entry [dict get $chains $index]
    lassign $entry clock scan_in scan_out flops
    set place [lsearch -exact $flops $after]

    # The pin that the chosen flop's output reaches: the next flop's scan
    # input, or the chain's scan-out port.
    if {$place == [llength $flops] - 1} {
        set port [$block findBTerm $scan_out]
        set net [$port getNet]
        $port disconnect
        set tail_connect [list port $port]
    } else {
        set next [$block findInst [lindex $flops [expr {$place + 1}]]]
        set next_pin [$next findITerm SI]
        set net [$next_pin getNet]
        $next_pin disconnect
        set tail_connect [list pin $next_pin]
    }
    touch $net
    foreach inst $group {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        touch $net
    }
    lassign $tail_connect kind target
    $target connect $net

    set names [lmap inst $group { $inst getName }]
    lset entry 3 [concat [lrange $flops 0 $place] $names [lrange $flops [expr {$place + 1}] end]]
    dict set chains $index $entry
    puts [format "ECO scan: %d flops into chain %d behind %s, %.1f um away" [llength $group] $index $after \
        [expr {$best_distance / double($dbu)}]]
}

# Chains as they stand now, for the shift check
set chain_file [open $build/scan_chains.txt w]
dict for {index entry} $chains {
    lassign $entry clock scan_in scan_out flops
    puts $chain_file "chain $index $clock [llength $flops] $scan_in $scan_out"
    foreach flop $flops { puts $chain_file "  $flop" }
}
close $chain_file

close $touched
global_connect
save_checkpoint 9_2_scan
