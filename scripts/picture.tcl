# Picture of a layout, from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# Cells and SRAMs, without the power grid that would hide them; a routed
# picture keeps the signal layers M2 to M7
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(SHOW_ROUTING)] && $::env(SHOW_ROUTING)} {
    set hidden {M1 M8 M9 V1 V7 V8}
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] {*}$options $::env(PNG)
