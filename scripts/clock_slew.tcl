# Worst slew on the clock trees of the final layout, one corner and mode a session
set flow [file join [file dirname [info script]] .. flow]
source $flow/settings/common.tcl
source $flow/settings/cts.tcl
set_thread_count 1

foreach name {CORNER MODE SPEF SLEW_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(SPEF)
set limit $::env(SLEW_LIMIT)
if {![dict exists $corner_libs $corner]} { error "CORNER is $corner, not one of [dict keys $corner_libs]" }
if {$mode ni {func shift}} { error "MODE is $mode, not func or shift" }
if {![string is double -strict $limit] || $limit <= 0} { error "SLEW_LIMIT is $limit, not a time in ps" }
if {![file readable $spef]} { error "no parasitics at $spef" }
set sdc_folder [expr {[info exists ::env(SDC_FOLDER)] && $::env(SDC_FOLDER) ne "" ? $::env(SDC_FOLDER) : "constraints"}]

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr ::failures }
}

# Design, parasitics and constraints, one corner's libraries
foreach lef [list $tech_lef {*}$cell_lefs $macro_lef] { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build/8_eco.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_folder/$mode.sdc
set_propagated_clock [all_clocks]
if {[sta::unit_scale time] != 1e-12} { error "the session's time unit is not 1 ps" }

# Drivers without parasitics, by name, to hold the trees to full annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated {}
set reported {}
foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} { lappend reported $count }
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} { dict set unannotated [string map {\\ ""} $pin] 1 }
}
if {[llength $reported] != 2 || [tcl::mathop::+ {*}$reported] != [dict size $unannotated]} {
    error "read [dict size $unannotated] drivers without full parasitics where the annotation report gives [join $reported { and }]"
}

# Tree pins
# Each tree is walked from its port through buffers, inverters and clock
# gates (CLK to GCLK), the spare gates included. Every pin on a tree net
# counts, so the sinks are the flops' and SRAMs' clock pins and anything else
# that a tree net reaches.
proc tree_pins {port} {
    set pins {}
    set seen {}
    set todo [get_nets -of_objects [get_ports $port]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] ||
                ([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend pins $out
                    set out_net [get_nets -quiet -of_objects $out]
                    if {$out_net ne ""} { lappend todo $out_net }
                }
            }
        }
    }
    return $pins
}

puts "clock slew: $corner corner, $mode mode, $spef, limit $limit ps"
foreach clock {clk hclk} {
    if {[get_clocks -quiet $clock] eq "" || [get_ports -quiet $clock] eq ""} {
        verdict 0 "$clock: no such clock or port in $sdc_folder/$mode.sdc"
        continue
    }
    set kinds {}
    set worst -1
    set worst_pin ""
    set over {}
    set bare {}
    set done {}
    foreach pin [tree_pins $clock] {
        set name [get_full_name $pin]
        if {[dict exists $done $name]} continue
        dict set done $name 1
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {$master eq $macro_master ? "SRAM" :
                        [string match ICG* $master] ? "gate" :
                        [regexp {^(BUF|INV|CKINV|HB)} $master] ? "buffer" :
                        [get_property $pin is_register_clock] ? "flop" : "other"}]
        dict incr kinds $kind
        if {[get_property $pin direction] eq "output" && [dict exists $unannotated [string map {\\ ""} $name]]} {
            lappend bare $name
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin "$name ($master)"
        }
        if {$slew > $limit} { lappend over [format "%s %.1f" $name $slew] }
    }
    set counts [join [lmap {kind count} $kinds { string cat "$count $kind" }] ", "]
    verdict [expr {[dict exists $kinds flop] && [llength $bare] == 0}] \
        "$clock: tree pins $counts, [llength $bare] drivers without parasitics[expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}]"
    verdict [expr {$worst >= 0 && [llength $over] == 0}] \
        [format "%s %s %s: worst clock slew %.1f ps at %s, %d pins over %.1f ps%s" $corner $mode $clock $worst \
            $worst_pin [llength $over] $limit [expr {[llength $over] ? ": [join [lrange $over 0 9] {, }]" : ""}]]
}

puts [expr {$failures ? "CLOCK SLEW CHECK FAILED: $failures" : "CLOCK SLEW CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
