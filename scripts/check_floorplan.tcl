# Holds a placed layout and the flow's settings to the floorplan and scan targets
set flow [file join [file dirname [info script]] .. flow]
set ::env(FLOW_BUILD) [file dirname $::env(DEF)]
if {![info exists ::env(KIT_DIR)]} { set ::env(KIT_DIR) build/kit }
source $flow/settings/common.tcl
source $flow/settings/floorplan.tcl
source $flow/settings/scan.tcl
source $flow/settings/place.tcl

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr ::failures }
}

foreach lef [list $tech_lef {*}$cell_lefs $macro_lef] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Outline
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - $aspect) <= 0.01}] [format "core %.2f x %.2f um, width to height %.3f (%.1f wanted)" \
    $core_width $core_height $ratio $aspect]

# Starting utilisation: synthesised cell area and the SRAM budget over the core
set cell_area 0.0
set unknown {}
set netlist [open $::env(NETLIST)]
foreach {all master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\($} [read $netlist]] {
    set lef_master [[ord::get_db] findMaster $master]
    if {$lef_master eq "NULL"} { lappend unknown $master; continue }
    if {[$lef_master isBlock]} continue
    set cell_area [expr {$cell_area + [$lef_master getWidth] * [$lef_master getHeight] / $dbu / $dbu}]
}
close $netlist
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set starting [expr {100.0 * ($cell_area + [llength $macros] * $macro_budget_area) / ($core_width * $core_height)}]
verdict [expr {[llength $unknown] == 0 && abs($starting - 100 * $utilisation) <= 1.0}] \
    [format "starting utilisation %.1f%% (%.0f%% +- 1 wanted), from %.1f um2 of cells and %d SRAMs" \
        $starting [expr {100 * $utilisation}] $cell_area [llength $macros]]

# SRAMs: count, orientation, rows flush with the core edge, channels
verdict [expr {[llength $macros] == 16}] "[llength $macros] SRAMs (16 wanted)"
set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    verdict [expr {$orient in {R0 MY}}] "$name stands $orient (R0 or MY wanted)"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set flush [expr {abs($y0 - $core_y0) < 0.05 ? "south" : (abs($y1 - $core_y1) < 0.05 ? "north" : "")}]
    verdict [expr {$flush ne ""}] [format "%s flush with a core edge (y %.3f to %.3f)" $name $y0 $y1]
    dict lappend rows $flush [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] $orient $name]
}
dict for {edge members} $rows {
    set members [lsort -real -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
        lassign [lindex $members [expr {$i - 1}]] left_x0 left_x1 left_orient left_name
        lassign [lindex $members $i] right_x0 right_x1 right_orient right_name
        set gap [expr {$right_x0 - $left_x1}]
        # Pins sit on the left edge at R0 and on the right edge at MY.
        set facing [expr {$left_orient eq "MY" || $right_orient eq "R0"}]
        if {$facing} {
            verdict [expr {$left_orient eq "MY" && $right_orient eq "R0" && $gap >= $channel - 1e-3}] \
                [format "%s row: channel of %.2f um between %s and %s, pins facing it" $edge $gap $left_name $right_name]
        } else {
            verdict [expr {$gap >= -1e-3}] [format "%s row: %s and %s back to back" $edge $left_name $right_name]
        }
    }
}

# Keep-outs: no standard cell under an SRAM or its halo
set halo [expr {int(($macro_halo - 0.001) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside an SRAM keep-out of $macro_halo um"

# Pins by edge
set wrong {}
set die_mid [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge [expr {$x <= [$die xMin] / $dbu + 0.5 ? "west" : ($x >= [$die xMax] / $dbu - 0.5 ? "east" :
                   ($y <= [$die yMin] / $dbu + 0.5 ? "south" : "north"))}]
    set wanted [expr {[string match s_axis_* $name] ? "west" : ([string match m_axis_* $name] ? "east" : "south")}]
    if {$edge ne $wanted} { lappend wrong "$name ($edge)" }
    if {$name eq "clk"} {
        verdict [expr {abs($x - $die_mid) <= $clock_pin_window / 2 + 0.01}] [format "clk at %.2f um, die centre %.2f um" $x $die_mid]
    }
}
verdict [expr {[llength $wrong] == 0}] "pins on their edges[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"

# Supply pins and signal layers
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq "M9"}] "supply pins on $supply_layers (M9 wanted)"
verdict [expr {$signal_layers eq "M2-M7"}] "signal layers $signal_layers (M2-M7 wanted)"
# Signal routing is read from the DEF's NETS section, where a routed layout
# has it, layer by layer.
set high {}
set file [open $::env(DEF)]
set in_nets 0
set net ""
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
    if {[regexp {\m(M8|M9|Pad)\M} $line] && [lindex $high end] ne $net} { lappend high $net }
}
close $file
verdict [expr {[llength $high] == 0}] "[llength $high] signal nets routed above M7"

# Scan chains, traced through the layout from each scan input
proc clock_root {iterm {through_gates 1}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {!$through_gates} { return "" }
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan input on a net, through buffers and inverters that repair put there
proc next_scan_pins {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { lappend found $iterm; continue }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [$iterm isInputSignal]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
    }
    return $found
}

# Spare flops, whose names match SPARES where it is set, stay out of the chains.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[info exists ::env(SPARES)] && [string match $::env(SPARES) [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
if {[info exists ::env(SPARES)]} { puts "note: $spare_flops spare flops ($::env(SPARES)) left out of the chain count" }
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        set name [string map {\\ ""} [$inst getName]]
        set allowed 0
        foreach pattern $scan_exclude { if {[string match $pattern $name]} { set allowed 1 } }
        if {!$allowed} { lappend plain_flops $name }
    }
}
verdict [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flops outside the chains that should be in one"

set chained 0
set lengths {}
set expected_chains 0
dict for {clock count} $scan_chains { incr expected_chains $count }
for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "chain $chain has no scan input"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set ok 1
    while {1} {
        set next [next_scan_pins $net]
        if {[llength $next] != 1} { set ok 0; break }
        set pin [lindex $next 0]
        if {[string match *BTerm* $pin]} {
            set ok [expr {[$pin getName] eq "scan_out\[$chain\]"}]
            break
        }
        set inst [$pin getInst]
        lappend clocks [clock_root [$inst findITerm CLK]]
        set last [string map {\\ ""} [$inst getName]]
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$length > $scan_flops} { set ok 0; break }
    }
    set clocks [lsort -unique $clocks]
    verdict [expr {$ok && [llength $clocks] == 1 && ![string match *sync_stage1* $last]}] \
        "chain $chain: $length flops on [join $clocks ,], ends on $last"
    dict lappend lengths [lindex $clocks 0] $length
    incr chained $length
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the chains"
dict for {clock count} $scan_chains {
    set clock_lengths [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
    set spread [expr {[llength $clock_lengths] ? [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] : 0}]
    verdict [expr {[llength $clock_lengths] == $count && $spread <= 2}] \
        "$clock: [llength $clock_lengths] chains ($count wanted), lengths within $spread"
}

# Root clock gates near the die centre
# A root gate takes the core clock through buffers alone; a gate behind
# another gate is a branch gate and stands by its registers.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
lassign $clock_root_box box_width box_height
set far {}
set roots 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match *.u_icg $name] || [string match *u_sram* $name]} continue
    if {[clock_root [$inst findITerm CLK] 0] ne "clk"} continue
    incr roots
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($x - $centre_x) > $box_width / 2 + 1 || abs($y - $centre_y) > $box_height / 2 + 1} { lappend far $name }
}
verdict [expr {$roots > 0 && [llength $far] == 0}] "$roots root clock gates, [llength $far] away from the centre box"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
