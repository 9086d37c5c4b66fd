# Logic ECO: the new fan-in cones and registers go into the released layout
source [file join [file dirname [info script]] .. .. flow settings common.tcl]
read_design_libraries
read_db $build/0_start.odb
source $build/logic_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets whose pins change are rerouted in the routing step.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}

# Old cells that only the changed cones used
set removed 0
foreach name $plan_remove {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cell $name of the plan is not in the layout" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
    incr removed
}

# Nets, old by name and new by creation. The output port keeps its net,
# which the new cone's last cell drives from now on.
set aliases {}
foreach item $plan_reconnect {
    if {[lindex $item 0] ne "port"} continue
    lassign $item - port kind name
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { error "port $port is still driven by [[$iterm getInst] getName]" }
    }
    dict set aliases $name $net
}

proc plan_net {kind name} {
    set block [ord::get_db_block]
    if {[dict exists $::aliases $name]} { return [dict get $::aliases $name] }
    set net [$block findNet $name]
    if {$kind eq "old"} {
        if {$net eq "NULL"} { error "net $name of the plan is not in the layout" }
        return $net
    }
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# New cells. Clock and scan pins of the new registers are joined later.
set added {}
set clock_pins {}
set scan_pins {}
foreach item $plan_add {
    lassign $item name master_name register pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "cell $name is already in the layout" }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin kind net_name} $pins {
        set iterm [$inst findITerm $pin]
        switch $kind {
            clock { lappend clock_pins $iterm }
            scan { lappend scan_pins $iterm }
            default {
                set net [plan_net $kind $net_name]
                $iterm connect $net
                touch $net
            }
        }
    }
}

# Capture pins of kept registers take the new cones
set reconnected 0
foreach item $plan_reconnect {
    if {[lindex $item 0] eq "port"} continue
    lassign $item name pin kind net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "register $name of the plan is not in the layout" }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [plan_net $kind $net_name]
    $iterm connect $net
    touch $net
    incr reconnected
}

# Nets left with no pin
set emptied 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}

# Every new net has one driver and a load
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set drivers 0
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { incr drivers } }
        incr drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]]
        if {$drivers != 1} { error "net [$net getName] has $drivers drivers" }
    }
}

# Each new cell starts at the mean of the placed cells it connects to, and
# cells with no placed neighbour take their new neighbours' places in later
# passes. Legalisation comes with the clock and scan steps.
proc neighbours_xy {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [dict exists $::unplaced $peer]} continue
            set box [$peer getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set core [$block getCoreArea]
set unplaced {}
foreach inst $added { dict set unplaced $inst 1 }
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set later {}
    set found {}
    foreach inst $waiting {
        set xy [neighbours_xy $inst]
        if {![llength $xy]} { lappend later $inst; continue }
        lappend found $inst $xy
    }
    foreach {inst xy} $found {
        lassign $xy x y
        set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        dict unset unplaced $inst
    }
    set waiting $later
}
if {[llength $waiting]} { error "[llength $waiting] new cells have no placed neighbour" }

global_connect
puts "ECO logic: $removed cells removed, [llength $added] added, $reconnected capture pins reconnected, $emptied nets emptied"
puts "ECO logic: [llength $clock_pins] clock pins and [llength $scan_pins] scan pins wait for their steps"

# The clock and scan steps find these pins by name.
set pending [open $build/logic_pending.tcl w]
puts $pending "set pending_clock_pins {[lmap iterm $clock_pins { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]}"
puts $pending "set pending_scan_pins {[lmap iterm $scan_pins { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]}"
close $pending
set file [open $build/touched_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
save_checkpoint 9_1_logic
