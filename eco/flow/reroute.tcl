# Rerouting and finishing, shared by the ECO's routing and timing steps

# The named nets lose their wires and are routed again with the rest held,
# then fill, checks, the stage's database, netlist and constraints, and its
# extraction, read at both corners. Returns how many of the nets still
# exist and were rerouted.
proc reroute_and_finish {nets stage reports} {
    set block [ord::get_db_block]
    set rerouted 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1

    filler_placement $::filler_cells
    global_connect
    check_layout $reports
    save_checkpoint $stage
    write_verilog -remove_cells $::physical_cells $::build/$stage.v
    write_sdc $::build/$stage.sdc
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$stage.spef
    foreach corner {slow fast} { read_spef -corner $corner $::build/$stage.spef }
    return $rerouted
}
