# Clock tree, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
load_checkpoint_corners 4_place 0

set block [ord::get_db_block]

# SRAM clock pins off the tree
# A tree builder can put macros that share a clock net with registers on a
# branch of their own, clocked well apart from those registers. Such a macro
# leaves the tree here and later joins the leaf net of the nearest register
# on its net. A macro alone behind its own clock gate stays on it, so that
# the builder times through the gate and lands the macro pin among its
# registers. Taken off the gate, the macro left the gate without a load, and
# such gates were put anywhere in the tree (81 to 312 ps at SS, against
# registers at 240 to 255 ps), which doubled the hold repair at the macros.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

set srams {}
set gated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} continue

    set driver [driver_of $clock_net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]
        && [llength [$clock_net getITerms]] == 2} {
        incr gated
        continue
    }

    lassign [pin_xy $clock_pin] macro_x macro_y
    set partner ""
    set nearest inf
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$other getMaster] getName]]} continue
        lassign [pin_xy $iterm] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set partner $other
        }
    }
    if {$partner eq ""} { error "SRAM [$inst getName] has no register on its clock net" }
    lappend srams [list $inst $partner]
    $clock_pin disconnect
}
puts "SRAM clocks: $gated macros stay behind their own gates, [llength $srams] taken off the tree"

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# SRAM clock pins back on the register tree
foreach sram $srams {
    lassign $sram inst partner
    set leaf [[$partner findITerm CLK] getNet]
    [$inst findITerm clk] connect $leaf
    puts "SRAM clocks: [$inst getName] on [$leaf getName] beside [$partner getName]"
}

# Constraints again, with port budgets at the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners "after the tree"

# Setup, then hold at both corners
# Threshold swaps come after sizing and logic repair, to keep the SLVT share
# under its cap. The second pass has no finishing step, because with swaps
# allowed that step moved 20,000 cells on paths that met to SLVT (37% of cells).
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
report_cell_mix
save_checkpoint 5_cts
