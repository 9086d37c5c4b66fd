# Clock tree and hold settings, with the two-corner loader used from here on

# Corners
# The SRAM has a typical view only, so the same file serves both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set corner_libs [list slow $slow_libs fast $fast_libs]

# Clock cells
# LVT buffers keep the tree out of the SLVT share. The approved list has no
# fractional clock cells, so every size here is a whole drive.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to M7,
# and M5 (19 ohm/um) is a fair middle.
set clock_rc_layer M5

# Repair margins, in ps
set setup_margin 0
set hold_margin 10

proc load_checkpoint_corners {name {tree_built 1}} {
    define_corners {*}[dict keys $::corner_libs]
    foreach lef [list $::tech_lef {*}$::cell_lefs $::macro_lef] { read_lef $lef }
    dict for {corner libs} $::corner_libs {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
    read_db $::build/$name.odb
    set ::clock_tree_built $tree_built
    read_sdc $::sdc
    if {$tree_built} { set_propagated_clock [all_clocks] }
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_rc_layer
    apply_dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_corners {label} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "Timing %s at %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
            $label [$scene name] {*}$figures]
    }
}

proc report_cell_mix {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    puts [format "Cells: %d standard cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
}
