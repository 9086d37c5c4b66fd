# Holds a portrait layout (release 1.6) and its abstract to the portrait floorplan and scan targets
set here [file dirname [info script]]
set flow [file join $here .. flow]
foreach name {DEF NETLIST LEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL: input $name not set or not readable"
        puts "FLOORPLAN CHECK FAILED: 1"
        exit 1
    }
}
set ::env(FLOW_BUILD) [file dirname $::env(DEF)]
if {![info exists ::env(KIT_DIR)]} { set ::env(KIT_DIR) build/kit }
source $flow/settings/common.tcl
source $here/../portrait/flow/settings/floorplan.tcl
source $flow/settings/scan.tcl
source $flow/settings/place.tcl

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr ::failures }
}

proc listed {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 9] {, }][expr {[llength $items] > 10 ? ", ..." : ""}]" : ""}
}

proc plain {name} { string map {\\ ""} $name }

foreach lef [list $tech_lef {*}$cell_lefs $macro_lef $::env(LEF)] { read_lef $lef }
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
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Outline
# The band is the 1.6 limits' goal, held here apart from the floorplan's own
# setting so that a change to the setting cannot move it.
lassign {1.29 1.31} aspect_min aspect_max
set ratio [expr {$die_height / $die_width}]
verdict [expr {$ratio >= $aspect_min && $ratio <= $aspect_max}] \
    [format "die %.3f x %.3f um, height to width %.4f (%.2f to %.2f wanted)" \
        $die_width $die_height $ratio $aspect_min $aspect_max]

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
# The specification's 63% stands here, apart from the floorplan's setting.
set utilisation_wanted 63.0
set starting [expr {100.0 * ($cell_area + [llength $macros] * $macro_budget_area) / ($core_width * $core_height)}]
verdict [expr {$cell_area > 0 && [llength $unknown] == 0 && abs($starting - $utilisation_wanted) <= 1.0}] \
    [format "starting utilisation %.1f%% (%.0f%% +- 1 wanted), from %.1f um2 of cells and %d SRAMs%s" \
        $starting $utilisation_wanted $cell_area [llength $macros] \
        [expr {[llength $unknown] ? ", [llength $unknown] cells of unknown masters" : ""}]]

# SRAMs: count, orientation, fixed
verdict [expr {[llength $macros] == 16}] "[llength $macros] SRAMs (16 wanted)"
set banks {}
foreach inst $macros {
    set name [plain [$inst getName]]
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MY}}] "$name stands $orient (R0 or MY wanted)"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    if {[regexp {u_line_buffer.*g_set\[(\d+)\]\.g_bank\[(\d+)\]} $name -> row_set bank]} {
        set group set$row_set
    } elseif {[regexp {u_ray_interp.*g_bank\[(\d+)\]} $name -> bank]} {
        set group grid
    } else {
        verdict 0 "$name belongs to no SRAM group"
        continue
    }
    set box [$inst getBBox]
    dict set banks "$group bank $bank" [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $orient]
}

# SRAM blocks
# Each corner block holds the pairs that the settings list, from the core's
# north or south edge inward, the pair gap apart. In a pair the mirrored
# macro (pins east) faces the unmirrored one (pins west) across the channel,
# and the outer macro is flush with the core's west or east edge. Macro
# origins are snapped to the site and track grids, so flush means within
# 0.05 um.
set flush 0.05
set listed {}
set opening [dict create west [list $core_y0 $core_y1] east [list $core_y0 $core_y1]]
foreach {corner pairs} $sram_blocks {
    lassign [split $corner _] vertical side
    set level 0
    set inner_edge [expr {$vertical eq "north" ? $core_y1 : $core_y0}]
    foreach pair $pairs {
        incr level
        lassign $pair group west_bank east_bank
        set west "$group bank $west_bank"
        set east "$group bank $east_bank"
        lappend listed $west $east
        if {![dict exists $banks $west] || ![dict exists $banks $east]} {
            verdict 0 "$corner block, pair $level: $west or $east is not in the layout"
            continue
        }
        lassign [dict get $banks $west] west_x0 west_y0 west_x1 west_y1 west_orient
        lassign [dict get $banks $east] east_x0 east_y0 east_x1 east_y1 east_orient
        set gap [expr {$east_x0 - $west_x1}]
        verdict [expr {abs($west_y0 - $east_y0) < 0.001 && $west_orient eq "MY" && $east_orient eq "R0" &&
                       $gap >= $channel - 1e-3}] \
            [format "%s block, pair %d: %s (%s) west and %s (%s) east at y %.3f and %.3f, channel of %.2f um, pins facing it" \
                $corner $level $west $west_orient $east $east_orient $west_y0 $east_y0 $gap]

        set side_gap [expr {$side eq "west" ? $west_x0 - $core_x0 : $core_x1 - $east_x1}]
        set edge_gap [expr {$vertical eq "north" ? $inner_edge - $west_y1 : $west_y0 - $inner_edge}]
        set wanted_gap [expr {$level == 1 ? 0.0 : $pair_gap}]
        verdict [expr {$side_gap >= -1e-3 && $side_gap <= $flush &&
                       $edge_gap >= $wanted_gap - 1e-3 && $edge_gap <= $wanted_gap + $flush}] \
            [format "%s block, pair %d: %.3f um from the %s core edge, %.3f um from the %s (%.3f wanted)" \
                $corner $level $side_gap $side $edge_gap \
                [expr {$level == 1 ? "$vertical core edge" : "pair outside it"}] $wanted_gap]
        set inner_edge [expr {$vertical eq "north" ? $west_y0 : $west_y1}]
    }
    lassign [dict get $opening $side] bottom top
    if {$vertical eq "north"} {
        set top [expr {min($top, $inner_edge)}]
    } else {
        set bottom [expr {max($bottom, $inner_edge)}]
    }
    dict set opening $side [list $bottom $top]
}
set unlisted [lmap key [dict keys $banks] { if {$key in $listed} continue; set key }]
set twice [lsort -unique [lmap key $listed { if {[llength [lsearch -all -exact $listed $key]] < 2} continue; set key }]]
verdict [expr {[llength $listed] == [llength $macros] && [llength $unlisted] == 0 && [llength $twice] == 0}] \
    "[llength $listed] SRAMs in the blocks of the settings, [llength $unlisted] outside them[listed $unlisted][expr {[llength $twice] ? ", listed twice: [join $twice {, }]" : ""}]"
dict for {side span} $opening {
    lassign $span bottom top
    verdict [expr {$top > $bottom}] [format "%s side open from %.2f to %.2f um between the blocks" $side $bottom $top]
}

# Keep-outs: no standard cell under an SRAM or its halo, which is taller
# above and below, where the rows are cut farther
set halo_x [expr {int(($macro_halo - 0.001) * $dbu)}]
set halo_y [expr {int(($row_halo_y - 0.001) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend intruders [plain [$inst getName]]
            break
        }
    }
}
verdict [expr {[llength $intruders] == 0}] \
    "[llength $intruders] standard cells inside an SRAM keep-out of $macro_halo x $row_halo_y um[listed $intruders]"
set cut_rows {}
set row_count 0
foreach row [$block getRows] {
    incr row_count
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend cut_rows [$row getName]
            break
        }
    }
}
verdict [expr {$row_count > 0 && [llength $cut_rows] == 0}] \
    "[llength $cut_rows] of $row_count row segments inside an SRAM keep-out[listed $cut_rows]"

# Pins of the 1.5 layout, turned a quarter clockwise
# Its west edge by rising y becomes the north edge by rising x, its east
# edge by rising y the south edge by rising x, and its south edge by rising
# x the west edge from north to south.
set turned {}
if {[catch {open $pin_source} file]} {
    verdict 0 "1.5 pin order not readable: $file"
} else {
    set old_die {}
    set old_pins {}
    set name ""
    set use ""
    set box {}
    foreach line [split [read $file] \n] {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set old_die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\s*- (\S+) \+ NET .*\+ USE (\w+)} $line -> name use]} {
            set box {}
        } elseif {[regexp {\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set box [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y] && $name ne ""} {
            if {$use eq "SIGNAL" && [llength $box]} {
                lassign $box x0 y0 x1 y1
                lappend old_pins [list $name [expr {$x + ($x0 + $x1) / 2.0}] [expr {$y + ($y0 + $y1) / 2.0}]]
            }
            set name ""
        }
    }
    close $file
    if {[llength $old_die] != 4 || [llength $old_pins] == 0} {
        verdict 0 "1.5 pin order: no die area or no signal pins read from $pin_source"
    } else {
        lassign $old_die die0_x die0_y die1_x die1_y
        set old_edges {west {} east {} south {} north {}}
        foreach pin $old_pins {
            lassign $pin name x y
            if {$x <= $die0_x + 500} {
                dict lappend old_edges west [list $y $name]
            } elseif {$x >= $die1_x - 500} {
                dict lappend old_edges east [list $y $name]
            } elseif {$y <= $die0_y + 500} {
                dict lappend old_edges south [list $x $name]
            } else {
                dict lappend old_edges north [list $x $name]
            }
        }
        foreach {old new} {west north east south south west} {
            dict set turned $new [lmap entry [lsort -real -index 0 [dict get $old_edges $old]] { lindex $entry 1 }]
        }
        verdict [expr {[llength [dict get $old_edges north]] == 0}] \
            "1.5 pin order: [llength $old_pins] signal pins, [llength [dict get $old_edges north]] on its north edge (none wanted)"
    }
}

# Pins of the abstract
# Sides, order, pitch and layers are read from the LEF that the SoC takes,
# and its outline must be the layout's die.
set master [[ord::get_db] findMaster [$block getName]]
set edges {north {} south {} west {} east {} inside {}}
set pin_layers {}
set supply_layers {}
set supplies {}
set shapeless {}
if {$master eq "NULL"} {
    verdict 0 "no macro [$block getName] in $::env(LEF)"
} else {
    set size_x [expr {[$master getWidth] / $dbu}]
    set size_y [expr {[$master getHeight] / $dbu}]
    verdict [expr {abs($size_x - $die_width) < 0.001 && abs($size_y - $die_height) < 0.001}] \
        [format "abstract of %.3f x %.3f um, the die %.3f x %.3f um" $size_x $size_y $die_width $die_height]
    set master_width [$master getWidth]
    set master_height [$master getHeight]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { lappend boxes $box }
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies $name
            foreach box $boxes { lappend supply_layers [[$box getTechLayer] getName] }
            continue
        }
        if {[llength $boxes] != 1} {
            lappend shapeless "$name ([llength $boxes] shapes)"
            continue
        }
        set box [lindex $boxes 0]
        if {[$box xMin] <= 0} {
            set edge west
            set along [expr {-([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box xMax] >= $master_width} {
            set edge east
            set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box yMin] <= 0} {
            set edge south
            set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } elseif {[$box yMax] >= $master_height} {
            set edge north
            set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            set edge inside
            set along 0
        }
        dict lappend edges $edge [list $along $name]
        dict lappend pin_layers $edge [[$box getTechLayer] getName]
    }
}
set lef_signals [lsort [lmap entry [concat {*}[dict values $edges]] { lindex $entry 1 }]]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set ports [lsort $ports]
verdict [expr {[llength $ports] > 0 && $lef_signals eq $ports && [llength $shapeless] == 0}] \
    "[llength $lef_signals] signal pins in the abstract, [llength $ports] ports in the layout[listed $shapeless]"

# Sides by name
set wrong {}
dict for {edge entries} $edges {
    foreach entry $entries {
        set name [lindex $entry 1]
        set wanted [expr {[string match s_axis_* $name] ? "north" : ([string match m_axis_* $name] ? "south" : "west")}]
        if {$edge ne $wanted} { lappend wrong "$name on $edge, $wanted wanted" }
    }
}
verdict [expr {[llength $lef_signals] > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] signal pins off their edge[listed $wrong]"

# Order, pitch, centring and layer by edge
# The stream groups are centred on their edges and the west group on the
# west side's opening between the SRAM blocks, inside it. West pins are
# ordered from north to south, so their place along the edge is -y.
set pitch [expr {$pin_tracks * $pin_track_pitch}]
lassign [dict get $opening west] open_bottom open_top
set die_y0 [expr {[$die yMin] / $dbu}]
set west_span [list [expr {$die_y0 - $open_top}] [expr {$die_y0 - $open_bottom}]]
set die_span [list 0 $die_width]
foreach {edge layer span} [list north $pin_layer_horizontal_edge $die_span south $pin_layer_horizontal_edge $die_span \
                               west $pin_layer_vertical_edge $west_span] {
    set entries [lsort -real -index 0 [dict get $edges $edge]]
    set names [lmap entry $entries { lindex $entry 1 }]
    set wanted [expr {[dict exists $turned $edge] ? [dict get $turned $edge] : {}}]
    set first ""
    for {set i 0} {$i < max([llength $names], [llength $wanted])} {incr i} {
        if {[lindex $names $i] ne [lindex $wanted $i]} {
            set first "first difference at place $i: [lindex $names $i] where [lindex $wanted $i] stands in 1.5"
            break
        }
    }
    verdict [expr {[llength $wanted] > 0 && $first eq ""}] \
        "$edge edge: [llength $names] pins in the turned 1.5 order ([llength $wanted] wanted)[expr {$first eq "" ? "" : ", $first"}]"

    set off_pitch {}
    for {set i 1} {$i < [llength $entries]} {incr i} {
        set step [expr {[lindex $entries $i 0] - [lindex $entries $i-1 0]}]
        if {abs($step - $pitch) > 0.001} { lappend off_pitch [format "%s %.3f" [lindex $entries $i 1] $step] }
    }
    lassign $span span_start span_end
    set middle [expr {($span_start + $span_end) / 2}]
    set centre [expr {[llength $entries] ? ([lindex $entries 0 0] + [lindex $entries end 0]) / 2 : 0}]
    set inside [expr {[llength $entries] && [lindex $entries 0 0] >= $span_start && [lindex $entries end 0] <= $span_end}]
    verdict [expr {$inside && [llength $off_pitch] == 0 && abs($centre - $middle) <= $pitch}] \
        [format "%s edge: pins at %.3f um pitch, centred %.3f um from the middle of %.2f to %.2f um%s" $edge $pitch \
            [expr {abs($centre - $middle)}] {*}[lsort -real [list [expr {abs($span_start)}] [expr {abs($span_end)}]]] \
            [listed $off_pitch]]

    set layers [lsort -unique [expr {[dict exists $pin_layers $edge] ? [dict get $pin_layers $edge] : {}}]]
    verdict [expr {$layers eq $layer}] "$edge edge: pins on [join $layers ,] ($layer wanted)"
}

# Supply pins and signal layers
set supply_layers [lsort -unique $supply_layers]
verdict [expr {[llength $supplies] >= 2 && $supply_layers eq "M9"}] \
    "supply pins [join [lsort $supplies] ,] on [join $supply_layers ,] (M9 wanted)"
verdict [expr {$signal_layers eq "M2-M7"}] "signal layers $signal_layers (M2-M7 wanted)"
# Signal routing is read from the DEF's NETS section, where a routed layout
# has it, layer by layer.
set high {}
set routed_nets {}
set file [open $::env(DEF)]
set in_nets 0
set nets_seen 0
set net ""
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; set nets_seen 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name; continue }
    if {[regexp {\+ (ROUTED|FIXED)} $line] && $net ne "" && [lindex $routed_nets end] ne $net} { lappend routed_nets $net }
    if {[regexp {\m(M8|M9|Pad)\M} $line] && [lindex $high end] ne $net} { lappend high $net }
}
close $file
verdict [expr {$nets_seen && [llength $high] == 0}] \
    "[llength $high] signal nets routed above M7, of [llength [lsort -unique $routed_nets]] routed[expr {$nets_seen ? "" : " (no NETS section)"}]"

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
proc is_spare {name} {
    expr {[info exists ::env(SPARES)] && [string match $::env(SPARES) $name]}
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[is_spare [$inst getName]]} {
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
        set name [plain [$inst getName]]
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
        set last [plain [$inst getName]]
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
verdict [expr {$scan_flops > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops in the chains"
dict for {clock count} $scan_chains {
    set clock_lengths [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
    set spread [expr {[llength $clock_lengths] ? [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] : 0}]
    verdict [expr {[llength $clock_lengths] == $count && $spread <= 2}] \
        "$clock: [llength $clock_lengths] chains ($count wanted), lengths within $spread"
}

# Root clock gates near the die centre
# A root gate takes the core clock through buffers alone; a gate behind
# another gate is a branch gate and stands by its registers. The spare
# clock gates are no root gates.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
lassign $clock_root_box box_width box_height
set far {}
set roots 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match *.u_icg $name] || [string match *u_sram* $name] || [is_spare $name]} continue
    if {[clock_root [$inst findITerm CLK] 0] ne "clk"} continue
    incr roots
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($x - $centre_x) > $box_width / 2 + 1 || abs($y - $centre_y) > $box_height / 2 + 1} { lappend far $name }
}
verdict [expr {$roots > 0 && [llength $far] == 0}] "$roots root clock gates, [llength $far] away from the centre box[listed $far]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
