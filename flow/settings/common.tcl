# Settings shared by every layout stage
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set kit $::env(KIT_DIR)
set_thread_count 8

# Libraries: every stage times the slow corner
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lef $platform/lef/fakeram_256x64.lef
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x64.lib
set sdc constraints/flow.sdc

# SRAMs and their keep-out
set macro_master fakeram_256x64
set macro_halo 0.5

# Routing layers: signals stay at M7 and below, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

proc read_design_libraries {} {
    foreach lef [list $::tech_lef {*}$::cell_lefs $::macro_lef] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc apply_dont_use {} {
    source $::kit/dont_use.tcl
    set_dont_use $dont_use_cells
}

proc load_checkpoint {name} {
    read_design_libraries
    read_db $::build/$name.odb
    read_sdc $::sdc
    source $::platform/setRC.tcl
    apply_dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_checkpoint {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
