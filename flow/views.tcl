# Hand-off views: timing model and SPEF of one corner, then the LEF abstract, netlist and SDC
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# One corner a session: with both loaded, the fast model took the slow
# clock-to-output and would hide hold misses at the top.
foreach lef [list $tech_lef {*}$cell_lefs $macro_lef] { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build/8_eco.odb
source $platform/setRC.tcl

# Constraints without set_driving_cell
# A model counts the clock port's driving cell into every arc (25 ps), so the
# views are written with ideal drivers at the ports.
set source [open $build/8_eco.sdc]
set model_sdc [open $views/model_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $model_sdc $line }
}
close $source
close $model_sdc
read_sdc $views/model_$corner.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/teesta_fpf_$corner.spef
read_spef $views/teesta_fpf_$corner.spef
report_corners "for the $corner view"
write_timing_model -library_name teesta_fpf_$corner $views/teesta_fpf_$corner.lib

# Corner-free views, from the slow session alone so that both can run at once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/teesta_fpf.lef
    file copy -force $build/8_eco.v $views/teesta_fpf.v
    file copy -force $build/8_eco.sdc $views/teesta_fpf.sdc
}
