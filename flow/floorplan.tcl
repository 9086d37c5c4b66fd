# Floorplan: outline from the netlist's area, SRAM rows, pins and taps
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]

read_design_libraries
read_verilog $::env(NETLIST)
link_design teesta_fpf
read_sdc $sdc
source $platform/setRC.tcl
apply_dont_use

# Outline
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
set core_height [expr {sqrt($core_target / $aspect)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_height * $aspect / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Outline: cells %.1f um2, %d macros, core %.3f x %.3f um, starting utilisation %.1f%%" \
    $cell_area $macro_count $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_count * $macro_budget_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SRAM rows
# Each pair of macros faces one channel with its pins, the left one mirrored.
# North row: line-buffer row sets 0 and 1. South row: the ray grid at the
# west, then row set 2. Both rows sit flush with the core edge.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {4 * $pair_width}]
if {$row_width > $core_x1 - $core_x0} {
    error "a row of eight SRAMs ($row_width um) does not fit the core width"
}

set north {}
set south_grid {}
set south_set2 {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_line_buffer.*g_set\[(\d+)\]\.g_bank\[(\d+)\]} $name -> row_set bank]} {
        if {$row_set < 2} {
            lappend north [list [expr {4 * $row_set + $bank}] $inst]
        } else {
            lappend south_set2 [list $bank $inst]
        }
    } elseif {[regexp {u_ray_interp.*g_bank\[(\d+)\]} $name -> bank]} {
        lappend south_grid [list $bank $inst]
    } else {
        error "macro $name belongs to no known SRAM group"
    }
}
if {[llength $north] != 8 || [llength $south_grid] != 4 || [llength $south_set2] != 4} {
    error "expected 8 + 4 + 4 SRAMs, found [llength $north] + [llength $south_grid] + [llength $south_set2]"
}
set north [lmap entry [lsort -integer -index 0 $north] { lindex $entry 1 }]
set south [concat \
    [lmap entry [lsort -integer -index 0 $south_grid] { lindex $entry 1 }] \
    [lmap entry [lsort -integer -index 0 $south_set2] { lindex $entry 1 }]]

# Macro origins go on the site grid in x and on the M4 track pitch in y, so
# that the row cuts stay on sites and the M4 pins meet their tracks. The back
# of a pair abuts the next pair exactly: the macro width is no whole number of
# sites, and snapping there left a 20 nm slit that breaks M4 spacing.
proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [format %.3f [expr {$steps * $pitch}]]
}

proc place_sram_row {insts x y} {
    set position 0
    set left [snap $x 0.054 up]
    foreach inst $insts {
        set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient -exact
        set left [format %.3f [expr {$left + $::macro_width + ($position % 2 == 0 ? $::channel : 0)}]]
        if {$position % 2 == 0} {
            set left [snap $left 0.054 up]
        }
        incr position
    }
}

set north_x [expr {$core_x0 + (($core_x1 - $core_x0) - $row_width) / 2}]
place_sram_row $north $north_x [snap [expr {$core_y1 - $macro_height}] 0.048 down]
place_sram_row $south $core_x0 [snap $core_y0 0.048 up]
foreach inst $macros { $inst setPlacementStatus FIRM }

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
set stream_in [get_ports s_axis_*]
set stream_out [get_ports m_axis_*]
set south_pins [get_ports {ahb_* hclk hresetn scan_* rst_n}]
set die [$block getDieArea]
set die_x_mid [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [lmap port $stream_in { get_full_name $port }] -region left:*
set_io_pin_constraint -pin_names [lmap port $stream_out { get_full_name $port }] -region right:*
set_io_pin_constraint -pin_names [lmap port $south_pins { get_full_name $port }] -region bottom:*
set_io_pin_constraint -pin_names clk \
    -region bottom:[expr {$die_x_mid - $clock_pin_window / 2}]-[expr {$die_x_mid + $clock_pin_window / 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint 1_floorplan
