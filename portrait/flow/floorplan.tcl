# Floorplan of the portrait derivative: outline, SRAM blocks, pins and taps
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]

read_design_libraries
read_verilog $::env(NETLIST)
link_design teesta_fpf
read_sdc $sdc
source $platform/setRC.tcl
apply_dont_use

# Outline
# The core holds the synthesised cells and the SRAM budget at the starting
# utilisation. Its sides are solved so that the die, margins included, is
# 1.3 times as tall as it is wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_count [llength $macros]
set core_target [expr {($cell_area + $macro_count * $macro_budget_area) / $utilisation}]
set margins [expr {2 * $core_margin}]
set linear [expr {$margins * (1 + $die_aspect)}]
set die_width [expr {($linear + sqrt($linear * $linear - 4 * $die_aspect * ($margins * $margins - $core_target))) \
    / (2 * $die_aspect)}]
set die_height [expr {$die_aspect * $die_width}]

# A release that takes another's place in the SoC keeps that outline.
set held_outline [file join [file dirname [info script]] settings outline.tcl]
if {[file exists $held_outline]} {
    source $held_outline
    lassign $held_die die_width die_height
}
set sites [expr {int(round(($die_width - $margins) / $site_width))}]
set rows [expr {int(round(($die_height - $margins) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Outline: cells %.1f um2, %d macros, core %.3f x %.3f um, die %.3f x %.3f um (height to width %.4f), starting utilisation %.2f%%" \
    $cell_area $macro_count $core_width $core_height [expr {$core_width + $margins}] \
    [expr {$core_height + $margins}] [expr {($core_height + $margins) / ($core_width + $margins)}] \
    [expr {100.0 * ($cell_area + $macro_count * $macro_budget_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SRAMs by group
# Each group of four banks fills one corner block: two pairs, one above the
# other, each pair facing one channel with its pins.
set groups {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_line_buffer.*g_set\[(\d+)\]\.g_bank\[(\d+)\]} $name -> row_set bank]} {
        dict lappend groups set$row_set [list $bank $inst]
    } elseif {[regexp {u_ray_interp.*g_bank\[(\d+)\]} $name -> bank]} {
        dict lappend groups grid [list $bank $inst]
    } else {
        error "macro $name belongs to no known SRAM group"
    }
}
foreach group {grid set0 set1 set2} {
    if {![dict exists $groups $group] || [llength [dict get $groups $group]] != 4} {
        error "SRAM group $group does not hold four banks"
    }
    dict set groups $group [lmap entry [lsort -integer -index 0 [dict get $groups $group]] { lindex $entry 1 }]
}

# Macro origins go on the site grid in x and on the M4 track pitch in y, so
# that the row cuts stay on sites and the M4 pins meet their tracks.
proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [format %.3f [expr {$steps * $pitch}]]
}

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

# A pair is a mirrored macro (pins on its east edge), the channel, and an
# unmirrored one (pins on its west edge). West blocks start at the core's
# west edge, east blocks end at its east edge.
proc place_pair {inst_west inst_east side y} {
    global core_x0 core_x1 macro_width channel
    if {$side eq "west"} {
        set x_west [snap $core_x0 0.054 up]
        set x_east [snap [expr {$x_west + $macro_width + $channel}] 0.054 up]
    } else {
        set x_east [snap [expr {$core_x1 - $macro_width}] 0.054 down]
        set x_west [snap [expr {$x_east - $channel - $macro_width}] 0.054 down]
    }
    place_macro -macro_name [$inst_west getName] -location [list $x_west $y] -orientation MY -exact
    place_macro -macro_name [$inst_east getName] -location [list $x_east $y] -orientation R0 -exact
}

# Pairs stack from the core's north or south edge inward, with a small gap
# between them.
set pair_step [expr {$macro_height + $pair_gap}]
set north_top [snap [expr {$core_y1 - $macro_height}] 0.048 down]
set south_bottom [snap $core_y0 0.048 up]
set opening [dict create west [list $core_y0 $core_y1] east [list $core_y0 $core_y1]]
foreach {corner pairs} $sram_blocks {
    lassign [split $corner _] vertical side
    set level 0
    foreach pair $pairs {
        lassign $pair group west_bank east_bank
        set banks [dict get $groups $group]
        lassign [dict get $opening $side] bottom top
        if {$vertical eq "north"} {
            set y [format %.3f [expr {$north_top - $level * $pair_step}]]
            set top [expr {min($top, $y)}]
        } else {
            set y [format %.3f [expr {$south_bottom + $level * $pair_step}]]
            set bottom [expr {max($bottom, $y + $macro_height)}]
        }
        dict set opening $side [list $bottom $top]
        place_pair [lindex $banks $west_bank] [lindex $banks $east_bank] $side $y
        puts "SRAMs: $group banks $west_bank and $east_bank in the $vertical-$side block, pair [expr {$level + 1}]"
        incr level
    }
}
foreach inst $macros { $inst setPlacementStatus FIRM }
dict for {side span} $opening {
    puts [format "SRAMs: the %s side is open from %.2f to %.2f um" $side {*}$span]
}

# Rows are cut a little farther above and below the blocks than beside
# them. At the halo alone, the last rail under a north block and the first
# over a south block met the M5 straps just where those end, and got no via.
cut_rows -halo_width_x $macro_halo -halo_width_y $row_halo_y

# Pins
# The stream groups are centred on their edges and the west group on the
# west side's opening between the SRAM blocks. The 1.5 layout gives each group's order: its west edge (depth in, by y)
# becomes the north edge (by x), its east edge (depth out, by y) the south
# edge (by x), and its south edge (register port, scan and clocks, by x) the
# west edge (from north to south).
set start [open $pin_source]
set start_def [read $start]
close $start
set pin_pattern {\n    - (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set north {}
set south {}
set west {}
foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline $pin_pattern $start_def] {
    if {[string match s_axis_* $name]} {
        lappend north [list $y $name]
    } elseif {[string match m_axis_* $name]} {
        lappend south [list $y $name]
    } else {
        lappend west [list [expr {-$x}] $name]
    }
}
set ports [llength [get_ports *]]
if {[llength $north] + [llength $south] + [llength $west] != $ports} {
    error "the 1.5 layout orders [expr {[llength $north] + [llength $south] + [llength $west]}] of $ports ports"
}

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pitch [expr {$pin_tracks * $pin_track_pitch}]
set track_offset 0.012
set depth 0.084
set width 0.024

# Pins of one edge, centred on its middle and on tracks
proc place_edge {entries edge} {
    global die_x0 die_y0 die_x1 die_y1 pitch track_offset depth width
    global pin_layer_vertical_edge pin_layer_horizontal_edge
    set names [lmap entry [lsort -real -index 0 $entries] { lindex $entry 1 }]
    set count [llength $names]
    if {$edge in {north south}} {
        set middle [expr {($die_x0 + $die_x1) / 2}]
    } else {
        set middle [expr {([lindex [dict get $::opening west] 0] + [lindex [dict get $::opening west] 1]) / 2}]
    }
    set first [expr {round(($middle - ($count - 1) * $pitch / 2 - $track_offset) / $::pin_track_pitch)}]
    set index 0
    foreach name $names {
        set along [expr {$track_offset + ($first + $index * $::pin_tracks) * $::pin_track_pitch}]
        switch $edge {
            north { place_pin -pin_name $name -layer $pin_layer_horizontal_edge \
                        -location [list $along [expr {$die_y1 - $depth / 2}]] -pin_size [list $width $depth] }
            south { place_pin -pin_name $name -layer $pin_layer_horizontal_edge \
                        -location [list $along [expr {$die_y0 + $depth / 2}]] -pin_size [list $width $depth] }
            west  { place_pin -pin_name $name -layer $pin_layer_vertical_edge \
                        -location [list [expr {$die_x0 + $depth / 2}] $along] -pin_size [list $depth $width] }
        }
        incr index
    }
    puts [format "Pins: %d on the %s edge over %.2f um" $count $edge [expr {($count - 1) * $pitch}]]
}

place_edge $north north
place_edge $south south
# The first pin of the 1.5 south edge goes to the north end of the west edge.
place_edge $west west

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $row_halo_y

save_checkpoint 1_floorplan
