# Placement of the new cells with every other cell held, then sizing and
# buffering of the new logic, which comes from synthesis at its smallest sizes
source [file join [file dirname [info script]] .. .. flow settings common.tcl]
source [file join [file dirname [info script]] .. .. flow settings cts.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint_corners 9_3_clock
set reports $build/reports/9_4_place
file mkdir $reports
set block [ord::get_db_block]

proc is_new {inst} {
    set name [$inst getName]
    expr {[string match eco_* $name] || [string match $::eco_new_registers $name]}
}

# Fill comes out first, since held cells include it.
remove_fillers

# Released cells keep their size and place. Repair may still buffer their
# nets where a new cell is on them.
set held {}
foreach inst [$block getInsts] {
    if {[is_new $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    set_dont_touch $inst
}

# Cells as they stand, for the nets that repair changes
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# The new cells are legalised.
detailed_placement

# Repair on placement estimates
estimate_parasitics -placement
report_corners "placed"
repair_design
repair_timing -setup -setup_margin $eco_place_setup_margin -skip_last_gasp

# The stream inputs now reach only the input buffer, and should keep a wide
# margin. Their input delay is raised by that margin for a second repair,
# which reaches only those paths, and then set back.
set stream_inputs [get_ports $eco_stream_inputs]
set_input_delay {*}[at_mean_arrival clk] -max [expr {270 + $eco_stream_input_margin}] $stream_inputs
repair_timing -setup -setup_margin 0 -skip_last_gasp
set_input_delay {*}[at_mean_arrival clk] -max 270 $stream_inputs

# The entry flops of tuser and tlast, whose clock comes through a gate, need
# hold padding, and the ready register reads the same ports. Left to the
# timing repair, the padding went onto the ports' trunks and cost the path
# into the ready register 88 ps. Each entry flop gets a padded branch of its
# own instead.
foreach pin [get_pins $eco_branch_pins] {
    for {set stage 0} {$stage < $eco_branch_stages} {incr stage} {
        insert_buffer -buffer_cell $eco_branch_buffer -load_pins $pin -buffer_name eco_branch -net_name eco_branch
    }
}

# Every stream port keeps a buffer at its pin, as the released layout had.
# The new cones replaced the output's, and repair can take an input's away.
foreach port [get_ports $eco_stream_ports] {
    set net [get_nets -of_objects $port]
    set pins [get_pins -of_objects $net]
    set buffered 0
    if {[llength $pins] == 1} {
        set cell [get_cells -of_objects $pins]
        set buffered [string match BUF* [get_property $cell ref_name]]
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $eco_port_buffer -net [get_name $net] -buffer_name eco_port -net_name eco_port
        puts "ECO place: [get_name $port] gets a port buffer"
    }
}

detailed_placement
estimate_parasitics -placement
report_corners "after repair"

# Nets of the cells that repair added or resized are rerouted as well.
set touched [open $build/touched_nets.txt a]
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr repaired
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { puts $touched [$net getName] }
    }
}
close $touched
puts "ECO place: $repaired cells added or resized by repair"

foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { unset_dont_touch $inst }
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $reports/setup_slow.rpt
save_checkpoint 9_4_place
