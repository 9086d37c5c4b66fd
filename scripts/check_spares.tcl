# Holds the spare cells of a layout to the spare-cell rules
set here [file dirname [info script]]
set ::env(FLOW_BUILD) [file dirname $::env(DEF)]
if {![info exists ::env(KIT_DIR)]} { set ::env(KIT_DIR) build/kit }
source $here/../flow/settings/common.tcl
if {[info exists ::env(SPARE_SETTINGS)]} {
    source $::env(SPARE_SETTINGS)
} else {
    source $here/../grade/flow/settings_spares.tcl
}

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr ::failures }
}

proc listed {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 9] {, }][expr {[llength $items] > 10 ? ", ..." : ""}]" : ""}
}

foreach lef [list $tech_lef {*}$cell_lefs $macro_lef] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Spares used by a change list (CHANGE_LIST), with the nets on their pins
set used {}
if {[info exists ::env(CHANGE_LIST)]} {
    if {[catch {open $::env(CHANGE_LIST)} file]} {
        verdict 0 "change list not readable: $file"
    } else {
        foreach line [split [read $file] \n] {
            set words [regexp -all -inline {\S+} $line]
            if {[lindex $words 0] ne "gate"} continue
            foreach connection [lrange $words 3 end] {
                regexp {^(\w+)=(\S+)$} $connection -> pin net
                dict set used [lindex $words 2] $pin $net
            }
        }
        close $file
        verdict [expr {[dict size $used] > 0}] "[dict size $used] spares used by $::env(CHANGE_LIST)"
    }
}

# Spares and design cells
# A used spare is a design cell, held to its connections in the change list.
set spares {}
set design_cells 0
set used_found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[dict exists $used [$inst getName]]} {
        lappend used_found $inst
        incr design_cells
    } elseif {[string first $spare_prefix [$inst getName]] == 0} {
        lappend spares $inst
    } else {
        incr design_cells
    }
}
if {[dict size $used]} {
    set wrong {}
    foreach inst $used_found {
        set name [$inst getName]
        dict for {pin net} [dict get $used $name] {
            set iterm [$inst findITerm $pin]
            set actual [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "none" : [string map {\\ ""} [[$iterm getNet] getName]]}]
            if {$actual ne $net} { lappend wrong "$name/$pin on $actual, listed $net" }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set pin [[$iterm getMTerm] getName]
                if {![dict exists $used $name $pin] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend wrong "$name/$pin on [[$iterm getNet] getName], not listed"
                }
            }
        }
    }
    foreach name [dict keys $used] {
        if {[lsearch -exact [lmap inst $used_found { $inst getName }] $name] < 0} { lappend wrong "$name not in the layout" }
    }
    verdict [expr {[llength $wrong] == 0}] \
        "[llength $wrong] connections of used spares that the change list does not hold[listed $wrong]"
}
set kinds {}
foreach inst $spares { dict incr kinds [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""] }
set mix [join [lmap {kind count} $kinds { string cat "$kind $count" }] ", "]
verdict [expr {[llength $spares] > 0}] [format "%d spare cells%s, %.2f%% of %d design cells" \
    [llength $spares] [expr {$mix eq "" ? "" : " ($mix)"}] \
    [expr {100.0 * [llength $spares] / max($design_cells, 1)}] $design_cells]

# Approved list
set approved {}
if {[catch {open $::env(KIT_DIR)/approved_cells.txt} file]} {
    verdict 0 "approved cell list not readable: $file"
} else {
    set approved [split [string trim [read $file]] \n]
    close $file
    set barred {}
    foreach inst $spares {
        if {[[$inst getMaster] getName] ni $approved} { lappend barred "[$inst getName] ([[$inst getMaster] getName])" }
    }
    verdict [expr {[llength $approved] > 0 && [llength $barred] == 0}] \
        "[llength $barred] spare cells outside the approved list[listed $barred]"
}

# Connections
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_tie {inst} {
    string match TIE* [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers and inverters but no gate
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

proc is_spare {inst} {
    expr {[string first $::spare_prefix [$inst getName]] == 0}
}

# Spare clock gates
# Where SPARE_GATES names clocks, each has a spare gate of its own, held
# closed, and every spare flop hangs behind one of them instead of the
# ungated clock.
set gated_clocks [expr {[info exists ::env(SPARE_GATES)] ? $::env(SPARE_GATES) : {}}]
set gates {}
foreach clock $gated_clocks {
    set gate [$block findInst ${spare_prefix}gate_$clock]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        verdict 0 "no spare clock gate ${spare_prefix}gate_$clock"
        continue
    }
    dict set gates $gate $clock
}

# What drives a clock pin, through buffers and inverters: a port, a spare
# gate or some other cell
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {open} }
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [driver_of $net]
        if {$driver eq ""} { return {open} }
        set inst [$driver getInst]
        if {[dict exists $::gates $inst]} { return [list gate [dict get $::gates $inst]] }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list cell "[$inst getName] ($master)"] }
        set iterm [$inst findITerm A]
    }
    return {open}
}

set untied {}
set unclocked {}
set loaded {}
set flops_by_clock {}
foreach inst $spares {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                if {![llength $gated_clocks]} {
                    if {[clock_root $iterm] ne $spare_clock_port} { lappend unclocked $pin }
                } elseif {![dict exists $gates $inst]} {
                    lassign [clock_source $iterm] kind source
                    switch $kind {
                        gate { dict lappend flops_by_clock $source $name }
                        port { lappend unclocked "$pin on the ungated $source" }
                        cell { lappend unclocked "$pin behind $source" }
                        default { lappend unclocked "$pin with no driver" }
                    }
                }
                continue
            }
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq "" || [llength [$net getBTerms]] || ![is_tie [$driver getInst]]} { lappend untied $pin }
        } elseif {[dict exists $gates $inst]} {
            # The gate's own tree is checked below.
            continue
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            # A tie cell may drive spare inputs; any other spare output stays open.
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                if {![is_tie $inst] || ![is_spare [$load getInst]]} { lappend loaded $pin }
            }
            if {[llength [$net getBTerms]]} { lappend loaded $pin }
        }
    }
}
verdict [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not driven by a tie cell[listed $untied]"
if {![llength $gated_clocks]} {
    verdict [expr {[llength $unclocked] == 0}] \
        "[llength $unclocked] spare clock pins off the ungated $spare_clock_port[listed $unclocked]"
} else {
    verdict [expr {[llength $unclocked] == 0}] \
        "[llength $unclocked] spare clock pins off the spare gates of [join $gated_clocks ,][listed $unclocked]"

    # Each gate takes its clock port through buffers alone, with ENA and SE
    # on a tie-low cell and nothing but spare clock pins in its tree.
    dict for {gate clock} $gates {
        set name [$gate getName]
        set root [clock_root [$gate findITerm CLK]]
        set ties {}
        foreach pin {ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
            if {[llength [$net getBTerms]] || ![string match TIELO* $master]} { lappend ties $pin }
        }
        set others {}
        set sinks 0
        set todo [list [[$gate findITerm GCLK] getNet]]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { lappend others "port on [$net getName]" }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend todo [$out getNet] }
                    }
                } elseif {[is_spare $inst] && [[$load getMTerm] getSigType] eq "CLOCK"} {
                    incr sinks
                } else {
                    lappend others "[$inst getName]/[[$load getMTerm] getName]"
                }
            }
        }
        verdict [expr {$root eq $clock}] \
            "$name ([[$gate getMaster] getName]) clocked from [expr {$root eq "" ? "no port" : "port $root"}] ($clock wanted)"
        verdict [expr {[llength $ties] == 0}] \
            "$name: ENA and SE tied low[expr {[llength $ties] ? ", not [join $ties { and }]" : ""}]"
        verdict [expr {$sinks > 0 && [llength $others] == 0}] \
            "$name: $sinks spare clock pins and [llength $others] other loads in its tree[listed $others]"
    }
    set counts [lmap clock $gated_clocks {
        string cat "$clock [expr {[dict exists $flops_by_clock $clock] ? [llength [dict get $flops_by_clock $clock]] : 0}]"
    }]
    set empty [lmap clock $gated_clocks { if {[dict exists $flops_by_clock $clock]} continue; set clock }]
    verdict [expr {[llength $empty] == 0}] "spare flops by clock: [join $counts {, }]"
}
set loaded [lsort -unique $loaded]
verdict [expr {[llength $loaded] == 0}] "[llength $loaded] spare outputs with a load[listed $loaded]"

# Scan chains
# Without a chain list beside the layout or in SCAN_CHAINS, the ties on the
# spare flops' scan pins are all that keeps them out of the chains.
set chain_path $::env(FLOW_BUILD)/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} { set chain_path $::env(SCAN_CHAINS) }
if {![info exists ::env(SCAN_CHAINS)] && ![file exists $chain_path]} {
    puts "note: no scan chain list at $chain_path"
} elseif {[catch {open $chain_path} file]} {
    verdict 0 "scan chain list not readable: $file"
} else {
    set chained {}
    set chain_count 0
    foreach line [split [read $file] \n] {
        if {[string match chain* $line]} { incr chain_count; continue }
        set name [string trim $line]
        if {[string first $spare_prefix $name] == 0} { lappend chained $name }
    }
    close $file
    verdict [expr {$chain_count > 0 && [llength $chained] == 0}] \
        "[llength $chained] spare cells in the $chain_count chains of $chain_path[listed $chained]"
}

# Coverage
# Every grid cell of the pitch whose rows cover the set share of it must hold
# at least one placed spare.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set row_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {max([$box xMin], [$core xMin] + $column * $pitch)}]
        set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $pitch)}]
        if {$x1 <= $x0} continue
        set grid_row [expr {([$box yMin] - [$core yMin]) / $pitch}]
        if {[$box yMax] > [$core yMin] + ($grid_row + 1) * $pitch} continue
        set area [expr {double($x1 - $x0) * [$box dy]}]
        if {[dict exists $row_area $column $grid_row]} {
            set area [expr {$area + [dict get $row_area $column $grid_row]}]
        }
        dict set row_area $column $grid_row $area
    }
}
set held {}
set unplaced {}
foreach inst $spares {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch}]
    set grid_row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch}]
    dict incr held "$column $grid_row"
}
verdict [expr {[llength $unplaced] == 0}] "[llength $unplaced] spare cells not placed[listed $unplaced]"
set wanted 0
set empty {}
dict for {column by_row} $row_area {
    dict for {grid_row area} $by_row {
        if {$area < $spare_row_share * $pitch * $pitch} continue
        incr wanted
        if {![dict exists $held "$column $grid_row"]} {
            lappend empty [format "(%.1f, %.1f)" [expr {([$core xMin] + $column * $pitch) / $dbu}] \
                [expr {([$core yMin] + $grid_row * $pitch) / $dbu}]]
        }
    }
}
verdict [expr {$wanted > 0 && [llength $empty] == 0}] [format "%d of %d grid cells of %.1f um hold spares%s" \
    [expr {$wanted - [llength $empty]}] $wanted $spare_pitch [listed $empty]]

# Netlist
# Spares must reach the netlist that the layout hands on, each as the same cell.
if {[info exists ::env(NETLIST)]} {
    if {[catch {open $::env(NETLIST)} file]} {
        verdict 0 "netlist not readable: $file"
    } else {
        set listed_cells {}
        foreach {all master name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} [read $file]] {
            if {[string first $spare_prefix $name] == 0} { dict set listed_cells $name $master }
        }
        close $file
        set differ {}
        foreach inst $spares {
            set name [$inst getName]
            if {![dict exists $listed_cells $name] || [dict get $listed_cells $name] ne [[$inst getMaster] getName]} {
                lappend differ $name
            }
            dict unset listed_cells $name
        }
        foreach name [dict keys $used] { dict unset listed_cells $name }
        lappend differ {*}[dict keys $listed_cells]
        verdict [expr {[llength $differ] == 0}] \
            "[llength $differ] spare cells differ between the layout and $::env(NETLIST)[listed $differ]"
    }
}

puts [expr {$failures ? "SPARE CHECK FAILED: $failures" : "SPARE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
