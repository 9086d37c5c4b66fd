# Spare cells for metal-only changes, added to the globally placed design
source [file join [file dirname [info script]] settings_spares.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]

# Masters
set approved_file [open $kit/approved_cells.txt]
set approved [split [string trim [read $approved_file]] \n]
close $approved_file
set masters {}
foreach {kind name plain dense tie} $spare_mix {
    dict set masters $kind $name
}
dict set masters tielo $spare_tie_low
dict set masters tiehi $spare_tie_high
dict for {kind name} $masters {
    if {$name ni $approved} { error "spare master $name is not on the approved list" }
    if {[$db findMaster $name] eq "NULL"} { error "spare master $name is not in the libraries" }
    dict set masters $kind [$db findMaster $name]
}

# Spare clock gates
# Each clock's spare flops hang behind a gate of their own whose enable and
# test enable are tied low, so their tree holds still until a metal change
# opens the gate.
dict set masters gate $spare_gate
if {$spare_gate ni $approved || [$db findMaster $spare_gate] eq "NULL"} { error "spare gate $spare_gate is not usable" }
dict set masters gate [$db findMaster $spare_gate]
set gated_nets {}
foreach clock $spare_clocks {
    set clock_term [$block findBTerm $clock]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} { error "no net on port $clock" }
    set gate [odb::dbInst_create $block [dict get $masters gate] ${spare_prefix}gate_$clock]
    set tie [odb::dbInst_create $block [dict get $masters tielo] ${spare_prefix}gate_${clock}_tielo]
    set tie_net [odb::dbNet_create $block ${spare_prefix}gate_${clock}_tie_low]
    [$tie findITerm L] connect $tie_net
    [$gate findITerm ENA] connect $tie_net
    [$gate findITerm SE] connect $tie_net
    [$gate findITerm CLK] connect [$clock_term getNet]
    set gated [odb::dbNet_create $block ${spare_prefix}gate_${clock}_gclk]
    [$gate findITerm GCLK] connect $gated
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    dict set gated_nets $clock $gated
    dict set gate_cells $clock [list $gate $tie]
}

# Placed cells by grid cell, and those of the dense units
proc grid_index {x y} {
    set column [expr {min(max(($x - [$::core xMin]) / $::pitch, 0), $::columns - 1)}]
    set row [expr {min(max(($y - [$::core yMin]) / $::pitch, 0), $::grid_rows - 1)}]
    list $column $row
}

set design_cells 0
set placed {}
set dense_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr design_cells
    set box [$inst getBBox]
    set index [grid_index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr placed $index
    set name [string map {\\ ""} [$inst getName]]
    foreach unit $spare_dense_units {
        if {[string first $unit $name] == 0} {
            dict incr dense_cells $index
            break
        }
    }
}

# Row segments by their y
set row_height 0
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# The row segment at y that holds x0 to x1, or nothing
proc segment_at {y x0 x1} {
    if {![dict exists $::segments $y]} { return "" }
    foreach segment [dict get $::segments $y] {
        lassign $segment start end
        if {$start <= $x0 && $x1 <= $end} { return $segment }
    }
    return ""
}

# Cluster sites
# Each grid cell with enough rows gets a cluster at the point of its rows
# nearest the cell's centre, so that clusters in the SRAM channels stand in
# the channel.
set line_width [expr {round($spare_line_width * $dbu)}]
set clusters {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $pitch}]
        set y0 [expr {[$core yMin] + $row * $pitch}]
        set x1 [expr {min($x0 + $pitch, [$core xMax])}]
        set y1 [expr {min($y0 + $pitch, [$core yMax])}]
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]

        set area 0.0
        set best ""
        set nearest inf
        dict for {y row_segments} $segments {
            if {$y < $y0 || $y + $row_height > $y1} continue
            foreach segment $row_segments {
                lassign $segment start end
                set start [expr {max($start, $x0)}]
                set end [expr {min($end, $x1)}]
                if {$end <= $start} continue
                set area [expr {$area + double($end - $start) * $row_height}]
                set half [expr {min($line_width, $end - $start) / 2}]
                set x [expr {min(max($centre_x, $start + $half), $end - $half)}]
                set distance [expr {abs($x - $centre_x) + abs($y + $row_height / 2 - $centre_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best [list $x $y]
                }
            }
        }
        if {$area < $spare_row_share * $pitch * $pitch} continue

        set index [list $column $row]
        set cells [expr {[dict exists $placed $index] ? [dict get $placed $index] : 0}]
        set unit_cells [expr {[dict exists $dense_cells $index] ? [dict get $dense_cells $index] : 0}]
        set dense [expr {$cells > 0 && $unit_cells >= $spare_dense_share * $cells}]
        lappend clusters [list $column $row {*}$best $dense]
    }
}

# Cells and ties of one cluster
# Cells fill lines of the line width, centred on the site, on the nearest
# rows that hold the whole line; detailed placement legalises them from there.
proc add_cluster {column row x y dense clock_net} {
    global block masters spare_mix spare_prefix line_width segments row_height
    set tag [format "%sc%02d_%02d" $spare_prefix $column $row]

    set cells {}
    foreach {kind name plain dense_count tie} $spare_mix {
        for {set i 1} {$i <= ($dense ? $dense_count : $plain)} {incr i} {
            lappend cells [list ${tag}_${kind}_$i $kind $tie]
        }
    }
    lappend cells [list ${tag}_tielo tielo {}] [list ${tag}_tiehi tiehi {}]

    set lines {{}}
    set width 0
    foreach cell $cells {
        set cell_width [[dict get $masters [lindex $cell 1]] getWidth]
        if {$width > 0 && $width + $cell_width > $line_width} {
            lappend lines {}
            set width 0
        }
        lset lines end [list {*}[lindex $lines end] $cell]
        incr width $cell_width
    }

    set offsets {0}
    for {set k 1} {$k < 40} {incr k} { lappend offsets $k -$k }
    set ties {}
    set created {}
    foreach line $lines {
        set width 0
        foreach cell $line { incr width [[dict get $masters [lindex $cell 1]] getWidth] }
        set x0 [expr {$x - $width / 2}]
        set segment ""
        while {$segment eq "" && [llength $offsets]} {
            set line_y [expr {$y + [lindex $offsets 0] * $row_height}]
            set offsets [lrange $offsets 1 end]
            set segment [segment_at $line_y $x0 [expr {$x0 + $width}]]
        }
        if {$segment eq ""} { error "no rows for cluster $tag" }
        lassign $segment start end orient site
        set cell_x [expr {$start + (($x0 - $start) / $site) * $site}]
        foreach cell $line {
            lassign $cell name kind tie
            set master [dict get $masters $kind]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cell_x $line_y
            $inst setPlacementStatus PLACED
            incr cell_x [$master getWidth]
            lappend created [list $inst $kind $tie 0]
            if {$kind in {tielo tiehi}} { dict set ties $kind $inst }
        }
    }

    # Tie nets and connections
    set nets {}
    foreach {level kind pin} {low tielo L high tiehi H} {
        set net [odb::dbNet_create $block ${tag}_tie_$level]
        [[dict get $ties $kind] findITerm $pin] connect $net
        dict set nets $level $net
    }
    foreach entry $created {
        lassign $entry inst kind tie
        if {$kind in {tielo tiehi}} {
            $inst setDoNotTouch 1
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
                set clocked 1
            } else {
                $iterm connect [dict get $nets $tie]
            }
        }
        # A dont_touch flop stops the clock tree builder, so flops stay free.
        if {!$clocked} { $inst setDoNotTouch 1 }
        lset created [lsearch -exact -index 0 $created $inst] 3 $clocked
    }
    dict for {level net} $nets { $net setDoNotTouch 1 }
    return $created
}

# Clusters by clock
# The clusters nearest the register port's cells take their flops on hclk.
set port_x 0.0
set port_y 0.0
set port_cells 0
foreach inst [$block getInsts] {
    if {![string match $spare_hclk_unit* [string map {\\ ""} [$inst getName]]]} continue
    set box [$inst getBBox]
    set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr port_cells
}
if {$port_cells == 0} { error "no cells of $spare_hclk_unit placed" }
set port_x [expr {$port_x / $port_cells}]
set port_y [expr {$port_y / $port_cells}]
set by_distance [lsort -real -index 0 [lmap cluster $clusters {
    list [expr {abs([lindex $cluster 2] - $port_x) + abs([lindex $cluster 3] - $port_y)}] {*}$cluster
}]]
set hclk_clusters [lmap entry [lrange $by_distance 0 [expr {$spare_hclk_clusters - 1}]] { lrange $entry 1 2 }]

set counts {}
foreach {kind name plain dense tie} $spare_mix { dict set counts $kind 0 }
set total 0
set dense_clusters 0
set flop_counts {}
foreach cluster $clusters {
    incr dense_clusters [lindex $cluster end]
    set clock [expr {[lrange $cluster 0 1] in $hclk_clusters ? "hclk" : "clk"}]
    foreach entry [add_cluster {*}$cluster [dict get $gated_nets $clock]] {
        dict incr counts [lindex $entry 1]
        incr total
        if {[lindex $entry 3]} { dict incr flop_counts $clock }
    }
}

# Each gate stands at the middle of its flops, with its tie beside it
foreach clock $spare_clocks {
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[dict get $gated_nets $clock] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr sinks
    }
    if {$sinks == 0} { error "no spare flop on $clock" }
    lassign [dict get $gate_cells $clock] gate tie
    set x [expr {round($sum_x / $sinks)}]
    set y [expr {[lindex [lsort -real -index 0 [lmap y [dict keys $segments] { list [expr {abs($y - $sum_y / $sinks)}] $y }]] 0 1]}]
    foreach inst [list $gate $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    incr total 2
    puts [format "Spares: gate of %s at (%.1f, %.1f) um for %d flops" $clock \
        [expr {double([lindex [$gate getLocation] 0]) / $dbu}] [expr {double($y) / $dbu}] $sinks]
}

# Summary
set kinds [lmap {kind count} $counts { string cat "$kind $count" }]
puts [format "Spares: %d clusters (%d dense, %d on hclk) at %.1f um, %s, 2 gates with their ties, %d cells, %.2f%% of %d placed standard cells" \
    [llength $clusters] $dense_clusters [llength $hclk_clusters] $spare_pitch [join $kinds ", "] $total \
    [expr {100.0 * $total / $design_cells}] $design_cells]
puts "Spares: flops by clock [join [lmap {clock count} $flop_counts { string cat "$clock $count" }] {, }]"
