# Scan insertion, part two: chains stitched by placement, one clock a chain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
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
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock. A synchroniser's first stage travels with its second,
# so that no chain ends on it and its output feeds only the next stage.
set flops {}
set stage2 {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match *sync_stage2* $name]} {
        dict set stage2 $name $inst
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {[lsearch -exact [dict keys $scan_chains] $clock] < 0} {
        error "scan flop $name is clocked from '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
}
set units {}
dict for {clock insts} $flops {
    foreach inst $insts {
        set name [$inst getName]
        set unit [list $inst]
        if {[string match *sync_stage1* $name]} {
            set partner [string map {sync_stage1 sync_stage2} $name]
            if {![dict exists $stage2 $partner]} { error "synchroniser $name has no second stage $partner" }
            lappend unit [dict get $stage2 $partner]
            dict unset stage2 $partner
        }
        dict lappend units $clock $unit
    }
}
if {[dict size $stage2]} {
    error "second stages without a first: [dict keys $stage2]"
}

# Order each clock's flops along a serpentine of horizontal bands, then cut
# the order into chains of equal length.
set core [$block getCoreArea]
set band_height [expr {10.0 * $dbu}]
set chain_index 0
set chain_file [open $build/scan_chains.txt w]
dict for {clock count} $scan_chains {
    set keyed {}
    foreach unit [dict get $units $clock] {
        lassign [centre [lindex $unit 0]] x y
        set band [expr {int(($y - [$core yMin]) / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $unit]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set total 0
    foreach entry $ordered { incr total [llength [lindex $entry 2]] }
    set target [expr {double($total) / $count}]

    set placed 0
    set chain {}
    set chains {}
    foreach entry $ordered {
        set unit [lindex $entry 2]
        if {[llength $chains] < $count - 1 && [llength $chain] > 0 && $placed + [llength $unit] > ([llength $chains] + 1) * $target + 0.5} {
            lappend chains $chain
            set chain {}
        }
        lappend chain {*}$unit
        incr placed [llength $unit]
    }
    lappend chains $chain

    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
        set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $chain_index" }

        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $scan_in connect $previous
        }
        foreach inst $chain {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The port's tie-off and its buffer go; the last flop drives the port.
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            set drivers [list $old]
            while {[llength $drivers]} {
                set net [lindex $drivers 0]
                set drivers [lrange $drivers 1 end]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    foreach pin [$inst getITerms] {
                        set input [$pin getNet]
                        if {$input ne "NULL" && $input ne $net && [$pin isInputSignal]} {
                            $pin disconnect
                            lappend drivers $input
                        }
                    }
                    odb::dbInst_destroy $inst
                }
                odb::dbNet_destroy $net
            }
        }
        $scan_out connect $previous

        puts $chain_file "chain $chain_index $clock [llength $chain] [$scan_in getName] [$scan_out getName]"
        foreach inst $chain { puts $chain_file "  [$inst getName]" }
        puts "Scan: chain $chain_index on $clock, [llength $chain] flops"
        incr chain_index
    }
}
close $chain_file
