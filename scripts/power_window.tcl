# Power of a layout at the typical corner, from the activity of one simulation window
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_def $::env(DEF)
read_sdc constraints/func.sdc

# Parasitics
# A placed layout has no extraction yet, so its wires are estimated from placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation > $::env(OUT).annotation
report_power > $::env(OUT).rpt

# Groups as internal, switching, leakage and total power in W
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
set out [open $::env(OUT) w]
foreach group $groups {
    set first [expr {4 * [lsearch $groups $group]}]
    puts $out "$group [lrange $figures $first [expr {$first + 3}]]"
}

# Root clock gates, part of the clock group: every gate wrapper outside the SRAMs
set roots {}
foreach cell [get_cells -hierarchical *_gate.u_icg] {
    if {![string match *u_sram* [get_full_name $cell]]} { lappend roots $cell }
}
if {![llength $roots]} { error "no root clock gate found" }
with_output_to_variable text { report_power -instances $roots }
set sums {0 0 0 0}
set counted 0
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+_gate\.u_icg$} $line -> internal switching leakage total]} {
        set sums [lmap sum $sums value [list $internal $switching $leakage $total] { expr {$sum + $value} }]
        incr counted
    }
}
if {$counted != [llength $roots]} { error "read the power of $counted of [llength $roots] root gates" }
puts $out "root_gates $sums"
close $out
