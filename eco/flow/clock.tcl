# Clock for the new registers and clock gates: the nearest leaf of the front-end tree
source [file join [file dirname [info script]] .. .. flow settings common.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_design_libraries
read_db $build/9_2_scan.odb
source $build/logic_pending.tcl

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf nets of the front-end tree: below the gate's output, through the tree
# buffers, the nets that reach a clock pin of a register or clock gate
set gate [$block findInst $eco_clock_gate]
if {$gate eq "NULL"} { error "no clock gate $eco_clock_gate" }
set leaves {}
set parents {}
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
            set below [[$inst findITerm Y] getNet]
            lappend nets $below
            dict set parents [$below getName] $net
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [centre $inst]
        }
    }
    if {[llength $sinks]} { dict set leaves [$net getName] $sinks }
}
puts "ECO clock: [dict size $leaves] leaf nets under [$gate getName]"

# Each pending clock pin joins the leaf with the nearest sink. A new clock
# gate joins a net higher in the tree instead (eco_clock_gate_levels), so
# that its flops are not clocked later than their neighbours. The input
# buffer's entry flops capture the stream inputs, whose minimum input delay
# is zero at the tree's mean arrival, so a late clock there costs hold
# buffers on the stream inputs, which also lie on the path into the ready
# register. Synthesis gives the gates its smallest size, too weak for a
# gate that stands in for tree buffers.
set touched [open $build/touched_nets.txt a]
set joined {}
foreach item $pending_clock_pins {
    lassign $item name pin
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set best ""
    set best_distance inf
    dict for {leaf places} $leaves {
        foreach place $places {
            lassign $place px py
            set d [expr {abs($x - $px) + abs($y - $py)}]
            if {$d < $best_distance} { set best_distance $d; set best $leaf }
        }
    }
    set net [$block findNet $best]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $eco_clock_gate_cell]
        for {set level 0} {$level < $eco_clock_gate_levels} {incr level} {
            if {![dict exists $parents $best]} { error "net $best has no buffer above it" }
            set net [dict get $parents $best]
            set best [$net getName]
        }
    }
    [$inst findITerm $pin] connect $net
    dict incr joined $best
    puts $touched $best
    puts [format "ECO clock: %s on %s, %.1f um from its nearest sink" $name $best \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
dict for {net count} $joined {
    set sinks [expr {[llength [[$block findNet $net] getITerms]] - 1}]
    puts "ECO clock: $net takes $count more, $sinks pins in all"
}

close $touched
save_checkpoint 9_3_clock
