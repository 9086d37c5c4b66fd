# Clock gates of one enable merged into one
source [file join [file dirname [info script]] settings common.tcl]
load_checkpoint 3_scan

# Synthesis gives each clock gate about seven registers, so one enable can
# have dozens of gates side by side on one clock. A gate's clock pin loads the
# tree like four or five register pins and the gate switches on every edge,
# whatever its enable. Gates with the same clock, enable and test enable
# become the first of them by name, which takes over all their registers, and
# the tree builder then buffers the gated net. The gates of the RTL's
# wrappers (the root gates and each SRAM's) are kept as they are.
# Only gates on the core clock are merged. The register port's gates on hclk
# stay as synthesis made them: they draw little, and merged they gave that
# small tree a level more and its port registers 23 ps more insertion delay.
set merged_clock clk

# The clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} { return "" }
    }
}

set block [ord::get_db_block]
set groups [dict create]
set other_clocks 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *.u_icg [$inst getName]]} continue
    if {[clock_port [$inst findITerm CLK]] ne $merged_clock} {
        incr other_clocks
        continue
    }
    set key {}
    foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "clock gate [$inst getName] has no net on $pin" }
        lappend key [$net getName]
    }
    dict lappend groups $key $inst
}

set merged 0
foreach {key insts} $groups {
    set insts [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts]
    set gated [[[lindex $insts 0] findITerm GCLK] getNet]
    foreach inst [lrange $insts 1 end] {
        set net [[$inst findITerm GCLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $gated
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr merged
    }
}
puts "Clock gates from synthesis on $merged_clock: $merged merged, [dict size $groups] left; $other_clocks on other clocks kept"

save_checkpoint 3_gates
