# Loads one hand-off view in a fresh session and prints what it holds
# VIEW_KIND is lef, lib or sdc, and VIEW_FILE the view. The make rule fails
# on any warning or error from the line that names the view onwards.
set platform $::env(FLOW_HOME)/platforms/asap7
set kind $::env(VIEW_KIND)
set file $::env(VIEW_FILE)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

switch $kind {
    lef {
        read_lef $tech_lef
        puts "VIEW loading $file"
        read_lef $file
        set master [[ord::get_db] findMaster teesta_fpf]
        if {$master eq "NULL"} { error "no macro teesta_fpf in $file" }
        set obstructions {}
        foreach box [$master getObstructions] { dict incr obstructions [[$box getTechLayer] getName] }
        puts [format "VIEW lef: %s, %.3f x %.3f um, %d pins, obstructions on %s" [$master getName] \
            [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
            [llength [$master getMTerms]] [lsort [dict keys $obstructions]]]
    }
    lib {
        puts "VIEW loading $file"
        read_liberty $file
        set cell [lindex [get_lib_cells */teesta_fpf] 0]
        if {$cell eq ""} { error "no cell teesta_fpf in $file" }
        set arcs 0
        set port_arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            incr arcs
            if {[$arc_set role] eq "combinational"} {
                dict set port_arcs "[get_name [$arc_set from]] -> [get_name [$arc_set to]]" 1
            }
        }
        puts "VIEW lib: [get_full_name $cell], [llength [get_lib_pins -of_objects $cell]] pins, $arcs timing arc sets"

        # Combinational arcs run from an input port to an output port. With
        # VIEW_NO_PORT_ARCS set, each one is an error.
        foreach arc [dict keys $port_arcs] {
            if {[info exists ::env(VIEW_NO_PORT_ARCS)]} {
                puts "ERROR: arc from an input port to an output port: $arc"
            } else {
                puts "VIEW lib: arc from an input port to an output port: $arc"
            }
        }
        puts "VIEW lib: [dict size $port_arcs] arcs from an input port to an output port"
    }
    sdc {
        read_lef $tech_lef
        foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
        read_lef $platform/lef/fakeram_256x64.lef
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] { read_liberty $lib }
        read_liberty $platform/lib/NLDM/fakeram_256x64.lib
        read_verilog $::env(VIEW_NETLIST)
        link_design teesta_fpf
        puts "VIEW loading $file"
        read_sdc $file
        set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
        puts "VIEW sdc: [llength $clocks] clocks ($clocks), [llength [get_cells *]] instances in the netlist"
    }
}
