# Worst paths by class, clock tree figures and cell growth of the final layout, one corner and mode a session
set flow [file join [file dirname [info script]] .. flow]
source $flow/settings/common.tcl
source $flow/settings/cts.tcl
source $flow/settings/scan.tcl
set_thread_count 4

# The typical corner serves the clock's arrival, which the chip balances to at
# every corner.
dict set corner_libs typical [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]

foreach name {CORNER MODE SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(SPEF)
set out $::env(OUT)
if {![dict exists $corner_libs $corner]} { error "CORNER is $corner, not one of [dict keys $corner_libs]" }
if {$mode ni {func shift}} { error "MODE is $mode, not func or shift" }
if {![file readable $spef]} { error "no parasitics at $spef" }
file mkdir $out
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set paths_per_class 5
set started [clock seconds]

# The commit that the reports come from, as the figures are quoted
proc commit_label {} {
    if {[catch {exec git log -1 --format=%h} commit]} { return "commit unknown" }
    if {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
        return "commit $commit, with uncommitted changes"
    }
    return "commit $commit"
}
set run "[commit_label], layout $build/8_eco"

proc note {text} { puts "closure report: $text ([expr {[clock seconds] - $::started}] s)" }
proc ps {value} { format %.1f $value }
proc plain {name} { string map {\\ ""} $name }
proc underline {text char} { list $text [string repeat $char [string length $text]] }
proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "$name is not in the database" }
    return $inst
}

# Design, parasitics and constraints, one corner's libraries
foreach lef [list $tech_lef {*}$cell_lefs $macro_lef] { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build/8_eco.odb
read_spef $spef
set ::clock_tree_built 1
# A grade of another period keeps its mode constraints in a folder of its own.
set sdc_folder [expr {[info exists ::env(SDC_FOLDER)] && $::env(SDC_FOLDER) ne "" ? $::env(SDC_FOLDER) : "constraints"}]
read_sdc $sdc_folder/$mode.sdc
set_propagated_clock [all_clocks]
if {[sta::unit_scale time] != 1e-12} { error "the session's time unit is not 1 ps" }
report_parasitic_annotation
note "read the $corner libraries, 8_eco, $spef and $sdc_folder/$mode.sdc"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Where the classes start and end
# The SRAMs count as registers to the timer; here they have classes of their own.
set macros [get_cells -filter "ref_name == $macro_master" *]
if {![llength $macros]} { error "no $macro_master instances" }
set macro_names [lmap cell $macros { get_full_name $cell }]
proc off_macros {pins} {
    lmap pin $pins { if {[get_full_name [get_property $pin instance]] in $::macro_names} continue; set pin }
}
set register_clock_pins [off_macros [all_registers -clock_pins]]
# A clock gate's enable ends a path like a register's data pin, but the
# timer does not count the gate among the registers.
set gate_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
set register_data_pins [concat [off_macros [all_registers -data_pins]] $gate_enable_pins]
set inputs [lmap port [all_inputs -no_clocks] { if {[get_property $port direction] ne "input"} continue; set port }]
set outputs [all_outputs]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set sram_clocks [get_pins -of_objects $macros -filter "is_register_clock == 1"]

# Reset synchronisers: the plain flops that scan insertion leaves out (the scan
# settings' exclusions), grouped by the instance that holds them. The output
# flop of each is the one that reaches no other flop of its synchroniser.
set syncs {}
foreach pattern $scan_exclude {
    foreach flop [get_cells $pattern] {
        set name [get_full_name $flop]
        dict lappend syncs [string range $name 0 [string last . $name]-1] $name
    }
}
if {![dict size $syncs]} { error "no reset synchroniser flops match $scan_exclude" }
set sync_outputs {}
dict for {sync flops} $syncs {
    set flops [lsort -unique $flops]
    set found {}
    foreach flop $flops {
        set inner 0
        foreach pin [get_fanout -from [get_pins -of_objects [get_cells $flop] -filter "direction == output"] -endpoints_only] {
            if {[get_full_name [get_property $pin instance]] in $flops} { set inner 1 }
        }
        if {!$inner} { lappend found $flop }
    }
    if {[llength $found] != 1} { error "reset synchroniser $sync has [llength $found] output flops, not one" }
    lappend sync_outputs {*}$found
}
set sync_output_pins [get_pins -of_objects [get_cells $sync_outputs] -filter "is_register_clock == 1"]

# Paths
# Depth counts the cells whose outputs the data path passes after its
# startpoint, so neither the launching register nor a port counts.
proc stages {end} {
    set depth 0
    set buffers 0
    foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        incr depth
        set cell [get_property $pin instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr buffers }
    }
    list $depth $buffers
}

proc clock_name {clock} { expr {$clock in {NULL {}} ? "-" : [get_name $clock]} }

# {slack depth buffers group launch capture startpoint endpoint} of one path end
proc path_record {end} {
    lassign [stages $end] depth buffers
    list [get_property $end slack] $depth $buffers [$end path_group_name] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# The worst ends of a selection on the session's side, one path an end. With
# same_clock, only paths that launch and capture on one clock are kept.
proc worst_records {path_side same_clock selection} {
    set records {}
    foreach end [find_timing_paths -path_delay $path_side -group_path_count $::paths_per_class \
                     -endpoint_path_count 1 -sort_by_slack {*}$selection] {
        set record [path_record $end]
        if {$same_clock && [lindex $record 4] ne [lindex $record 5]} continue
        lappend records $record
    }
    lrange [lsort -real -index 0 $records] 0 [expr {$::paths_per_class - 1}]
}

proc class_records {class path_side} {
    switch $class {
        in_reg   { worst_records $path_side 0 [list -from $::inputs -to $::register_data_pins] }
        in_depth { worst_records $path_side 0 [list -from $::stream_inputs -to $::register_data_pins] }
        reg_out  { worst_records $path_side 0 [list -from $::register_clock_pins -to $::outputs] }
        in_out   { worst_records $path_side 0 [list -from $::inputs -to $::outputs] }
        reg_reg  { worst_records $path_side 1 [list -from $::register_clock_pins -to $::register_data_pins] }
        reg_sram { worst_records $path_side 0 [list -to $::sram_inputs] }
        sram_reg { worst_records $path_side 0 [list -from $::sram_clocks] }
        crossing {
            set records [concat \
                [worst_records $path_side 0 [list -from [get_clocks clk] -to [get_clocks hclk]]] \
                [worst_records $path_side 0 [list -from [get_clocks hclk] -to [get_clocks clk]]]]
            lrange [lsort -real -index 0 $records] 0 [expr {$::paths_per_class - 1}]
        }
        reset    { worst_records $path_side 0 [list -from $::sync_output_pins] }
    }
}

# Each class, and where the constraints leave it without paths, why. A class
# without a reason must have paths in every mode at both checks.
set classes {
    in_reg   "input port to register"       {}
    in_depth "depth input to register"      {shift,hold "the stream ports have no hold check in shift (functional_idle.sdc)"}
    reg_out  "register to output port"      {}
    in_out   "input port to output port"    {shift,hold "the stream and AHB ports have no hold check in shift (functional_idle.sdc)"
                                             absent "no input port reaches an output port (from release 1.1 on)"}
    reg_reg  "register to register"         {}
    reg_sram "register to SRAM"             {}
    sram_reg "SRAM to register"             {}
    crossing "between clk and hclk"         {func,hold "hold is false between clk and hclk (crossings.sdc)"
                                             shift,hold "hold is false between clk and hclk (crossings.sdc)"}
    reset    "from the reset synchronisers" {}
}

set text [underline "Worst $check paths by class, $corner corner, $mode mode" =]
lappend text "Run: $run, parasitics $spef, $sdc_folder/$mode.sdc, clocks propagated." \
    "Slack in ps. Depth: cell stages on the data path after the startpoint; buf: buffers and inverters among them." \
    "Group: the path group, a clock, or 'path delay' for a set_max_delay bound." \
    "Clock-to-clock paths are in 'between clk and hclk', not in 'register to register'." ""
set table [list [join {class rank slack_ps depth buffers group launch capture startpoint endpoint} \t]]
set listed {}
set missing {}
foreach {class heading reasons} $classes {
    lappend text {*}[underline "$heading ($class)" -]
    set records [class_records $class $side]
    if {![llength $records] && [dict exists $reasons absent] &&
        ![llength [class_records $class [expr {$side eq "max" ? "min" : "max"}]]]} {
        lappend text "No paths at either check: [dict get $reasons absent]." ""
        continue
    }
    if {![llength $records]} {
        if {![dict exists $reasons $mode,$check]} {
            lappend text "FAIL: no $check paths, although the constraints time this class" ""
            lappend missing $class
            continue
        }
        # The class exists in the layout: the other check finds its paths.
        set other [lindex [class_records $class [expr {$side eq "max" ? "min" : "max"}]] 0]
        if {$other eq ""} { error "class $class has no paths at either check" }
        lappend text "No $check paths: [dict get $reasons $mode,$check]." \
            "The other check times [ps [lindex $other 0]] ps on [lindex $other 6] -> [lindex $other 7]." ""
        continue
    }
    if {[dict exists $reasons $mode,$check]} { lappend text "Paths found, although [dict get $reasons $mode,$check]." }
    lappend text [format "%4s %8s %5s %4s  %-10s  %-44s  %s" rank slack depth buf group startpoint endpoint]
    set rank 0
    foreach record $records {
        lassign $record slack depth buffers group launch capture start end
        incr rank
        lappend text [format "%4d %8s %5d %4d  %-10s  %-44s  %s" $rank [ps $slack] $depth $buffers $group $start $end]
        lappend table [join [list $class $rank [ps $slack] $depth $buffers $group $launch $capture $start $end] \t]
        dict set listed $end [ps $slack]
    }
    lappend text ""
}

# The stream arc that spends both port budgets
lappend text {*}[underline "Arc s_axis_tuser -> s_axis_tready" -]
foreach {arc_side label} {max setup min hold} {
    set end [lindex [find_timing_paths -path_delay $arc_side -from [get_ports s_axis_tuser] -to [get_ports s_axis_tready]] 0]
    if {$end eq ""} {
        lappend text [format "%-5s  not timed in this mode" $label]
        continue
    }
    set record [path_record $end]
    lappend text [format "%-5s  slack %s ps, depth %d, group %s" $label [ps [lindex $record 0]] [lindex $record 1] \
        [lindex $record 3]]
    lappend table [join [list arc_$label 1 [ps [lindex $record 0]] {*}[lrange $record 1 end]] \t]
}
lappend text ""

# The worst end of all, which one of the classes should hold
set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
if {$worst eq ""} { error "no $check paths at all" }
set record [path_record $worst]
lassign $record slack - - group - - start end
lappend text "Worst $check end of all: [format %.2f $slack] ps, $start -> $end ($group)"
if {!([dict exists $listed $end] && [dict get $listed $end] eq [ps $slack])} {
    lappend text "It is in none of the classes above."
}
lappend table [join [list all 1 [ps $slack] {*}[lrange $record 1 end]] \t]

write_lines $out/paths_${corner}_$mode.txt $text
write_lines $out/paths_${corner}_$mode.tsv $table
note "wrote $out/paths_${corner}_$mode.txt"
if {[llength $missing]} { error "no $check paths in the classes $missing" }

# Clock tree
# The tree is walked in the database from each clock port through buffers,
# inverters and clock gates. Each clock pin is grouped by the gate nearest above
# it, and by the nearest of the block's own gate instances (u_icg, the root gates
# and the SRAM gates) above it; synthesis's inferred gates sit inside these.
proc walk_clock {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    set leaves {}
    set drivers {}
    set gates {}
    set others 0
    set seen {}
    set queue [list [list [$bterm getNet] "(port $port)" "(port $port)"]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net nearest owner
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            set name [plain [$inst getName]]
            if {[string match ICG* $cell] && $pin eq "CLK"} {
                set gate_owner [expr {[string match *.u_icg $name] ? $name : $owner}]
                dict set gates $name $cell
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} { lappend queue [list $gated $name $gate_owner] }
            } elseif {[regexp {^(BUF|INV)} $cell]} {
                dict incr drivers $cell
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $nearest $owner]
                    }
                }
            } elseif {[$master isBlock] || [regexp {^(SDFH|DFFH)} $cell]} {
                dict set leaves $name/$pin [list [$master isBlock] $nearest $owner]
            } else {
                incr others
            }
        }
    }
    dict create leaves $leaves drivers $drivers gates $gates others $others
}

proc stats {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Arrival of the rising edge at a clock pin, midway between early and late, as
# the port budgets take it
proc pin_arrival {name} {
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "clock pin $name not found in the timer" }
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Ports whose worst path is timed against a clock (a budget), not by a delay bound
proc budgeted_ports {ports direction} {
    set found {}
    foreach port $ports {
        set end [lindex [find_timing_paths -path_delay max [expr {$direction eq "in" ? "-from" : "-to"}] $port] 0]
        if {$end ne "" && ![$end is_path_delay]} { lappend found $port }
    }
    if {![llength $found]} { error "no $direction port is timed against a clock" }
    return $found
}

# Registers whose data comes from a budgeted input or that feed a budgeted output
proc port_registers {} {
    set registers {}
    set pins [concat [get_fanout -from [budgeted_ports $::inputs in] -endpoints_only] \
                  [get_fanin -to [budgeted_ports $::outputs out] -startpoints_only]]
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_property $pin instance]
        if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
            dict set registers [get_full_name $cell] 1
        }
    }
    return $registers
}

proc clock_tree_report {} {
    set text [underline "Clock tree, $::corner corner, func mode" =]
    lappend text "Run: $::run, parasitics $::spef." \
        "Arrival of the rising edge at each clock pin, midway between early and late (as the port budgets" \
        "take it), in ps. Registers are flops; SRAM clock pins apart." ""
    set table [list [join {clock item key value} \t]]
    set port_registers [port_registers]
    set root_gates {}
    foreach clock {clk hclk} {
        set tree [walk_clock $clock]
        set registers {}
        set srams {}
        set port_arrivals {}
        set by_nearest {}
        set by_owner {}
        set sram_by_owner {}
        set unclocked 0
        dict for {leaf info} [dict get $tree leaves] {
            lassign $info is_macro nearest owner
            # Flops behind a clock gate whose enable is tied low get no edge
            # in this timer, so they are counted and left out of the figures.
            if {[catch {pin_arrival $leaf} arrival] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
                incr unclocked
                continue
            }
            if {$is_macro} {
                lappend srams $arrival
                dict lappend sram_by_owner $owner $arrival
                continue
            }
            lappend registers $arrival
            dict lappend by_nearest $nearest $arrival
            dict lappend by_owner $owner $arrival
            if {[dict exists $port_registers [string range $leaf 0 [string last / $leaf]-1]]} {
                lappend port_arrivals $arrival
            }
        }
        if {![llength $registers]} { error "clock $clock reaches no register" }

        lappend text {*}[underline $clock -]
        if {$unclocked} {
            lappend text "Clock pins without an edge here (behind a gate with a tied enable): $unclocked"
            lappend table [join [list $clock unclocked pins $unclocked] \t]
        }
        lassign [stats $registers] low mean high
        lappend text [format "Insertion delay at %d register clock pins: min %s, mean %s, max %s (spread %s)" \
            [llength $registers] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
        foreach {key value} [list registers [llength $registers] min [ps $low] mean [ps $mean] max [ps $high]] {
            lappend table [join [list $clock insertion $key $value] \t]
        }
        if {[llength $srams]} {
            lassign [stats $srams] low_sram mean_sram high_sram
            lappend text [format "SRAM clock pins (%d): min %s, mean %s, max %s" [llength $srams] \
                [ps $low_sram] [ps $mean_sram] [ps $high_sram]]
            foreach {key value} [list pins [llength $srams] min [ps $low_sram] max [ps $high_sram]] {
                lappend table [join [list $clock sram $key $value] \t]
            }
        }
        if {[llength $port_arrivals]} {
            lassign [stats $port_arrivals] low_port mean_port high_port
            set off [expr {max(abs($low_port - $mean), abs($high_port - $mean))}]
            lappend text [format "Port registers (%d): min %s, mean %s, max %s, skew %s; farthest from the clock's mean %s" \
                [llength $port_arrivals] [ps $low_port] [ps $mean_port] [ps $high_port] \
                [ps [expr {$high_port - $low_port}]] [ps $off]]
            foreach {key value} [list registers [llength $port_arrivals] mean [ps $mean_port] \
                                     skew [ps [expr {$high_port - $low_port}]] from_mean [ps $off]] {
                lappend table [join [list $clock port $key $value] \t]
            }
        } else {
            lappend text "Port registers: none on this clock"
        }

        lappend text "" "Subtrees of the gate instances u_icg, and the ungated part:" \
            [format "  %-56s %9s %8s %8s %8s" gate "registers" mean min max]
        set means {}
        foreach owner [lsort [dict keys $by_owner]] {
            lassign [stats [dict get $by_owner $owner]] low_group mean_group high_group
            lappend means $mean_group
            lappend text [format "  %-56s %9d %8s %8s %8s" $owner [llength [dict get $by_owner $owner]] \
                [ps $mean_group] [ps $low_group] [ps $high_group]]
            lappend table [join [list $clock subtree $owner [ps $mean_group]] \t]
        }
        lassign [stats $means] low_means - high_means
        lappend text [format "  spread of the register subtrees' means: %s (%s to %s)" \
            [ps [expr {$high_means - $low_means}]] [ps $low_means] [ps $high_means]]
        lappend table [join [list $clock subtree spread [ps [expr {$high_means - $low_means}]]] \t]
        if {[dict size $sram_by_owner]} {
            lappend text "  SRAM clock pins by gate:"
            foreach owner [lsort [dict keys $sram_by_owner]] {
                set arrivals [dict get $sram_by_owner $owner]
                lappend text [format "  %-56s %9s %8s" $owner "SRAM" [ps [lindex [stats $arrivals] 1]]]
                lappend table [join [list $clock sram_gate $owner [ps [lindex [stats $arrivals] 1]]] \t]
            }
        }

        set means {}
        dict for {nearest arrivals} $by_nearest { lappend means [lindex [stats $arrivals] 1] }
        lassign [stats $means] low_means - high_means
        lappend text "" [format "Groups by the nearest gate, inferred gates included: %d, means %s to %s (spread %s)" \
            [dict size $by_nearest] [ps $low_means] [ps $high_means] [ps [expr {$high_means - $low_means}]]]
        lappend table [join [list $clock nearest groups [dict size $by_nearest]] \t] \
            [join [list $clock nearest spread [ps [expr {$high_means - $low_means}]]] \t]

        lappend text "" "Tree buffers and inverters (the drivers of the clock nets):"
        set total 0
        foreach cell [lsort [dict keys [dict get $tree drivers]]] {
            set count [dict get $tree drivers $cell]
            incr total $count
            lappend text [format "  %-24s %5d" $cell $count]
            lappend table [join [list $clock cells $cell $count] \t]
        }
        lappend text [format "  %-24s %5d" total $total]
        set gate_cells {}
        dict for {gate cell} [dict get $tree gates] {
            dict incr gate_cells $cell
            if {[string match *.u_icg $gate] && ![string match *.u_sram.* $gate]} { dict set root_gates $gate $clock }
        }
        lappend text "Clock gates: [dict size [dict get $tree gates]]\
            ([join [lmap {cell count} [lsort -stride 2 $gate_cells] { string cat "$cell $count" }] {, }])"
        if {[dict get $tree others]} { lappend text "Other cells on the clock nets: [dict get $tree others]" }
        lappend text ""
    }

    if {![dict size $root_gates]} { error "no root clock gates found" }
    set die [$::block getDieArea]
    lappend text [format "Root clock gates (cell centres in um; the die's centre is at %.2f, %.2f):" \
        [expr {([$die xMin] + [$die xMax]) / 2.0 / $::dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $::dbu}]]
    foreach gate [lsort [dict keys $root_gates]] {
        set inst [find_inst $gate]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        lappend text [format "  %-32s %-5s %-22s x %7.2f  y %7.2f" $gate [dict get $root_gates $gate] \
            [[$inst getMaster] getName] $x $y]
        lappend table [join [list [dict get $root_gates $gate] root_gate $gate [format "%.2f,%.2f" $x $y]] \t]
    }
    write_lines $::out/clock_tree_$::corner.txt $text
    write_lines $::out/clock_tree_$::corner.tsv $table
    note "wrote $::out/clock_tree_$::corner.txt"
}

if {$mode eq "func"} { clock_tree_report }

# Cell growth
# Instances of the synthesised netlist against the final database, by name.
# Taps, fill and decaps are left out of both counts, as the cell list check
# leaves them out, and so are the SRAMs.
set physical {^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+b?)_ASAP7_75t_}

# {name cell} of each instance of a flat netlist, and the cells that drive scan_out ports
proc netlist_cells {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    set cells {}
    set scan_out_drivers {}
    foreach statement [split $text ";"] {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> cell name]} continue
        if {$cell in {module input output inout wire reg assign}} continue
        set name [plain $name]
        dict set cells $name $cell
        if {[regexp {\.\w+\(\s*scan_out\[\d+\]\s*\)} $statement]} { dict set scan_out_drivers $name 1 }
    }
    list $cells $scan_out_drivers
}

# Cells of the scan enable's buffer tree, from the port through buffers and inverters
proc scan_enable_tree {} {
    set tree {}
    set queue [list [[$::block findBTerm $::scan_enable_port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $tree $name]} continue
            dict set tree $name 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $tree
}

# The cause of a cell that synthesis did not make. The stages name their cells:
# buffer_ports at placement inputN and outputN, the tree builder clkbuf_*, hold
# repair holdN, setup repair rebufferN and remapN, slew repair load_slewN, and
# the tie repair at placement one tie cell a load, named after the load.
proc cause_of_new {name cell scan_tree} {
    set base [lindex [split $name .] end]
    if {[regexp {^clkbuf_} $base]} { return clock }
    if {[regexp {^hold\d+$} $base]} { return hold }
    if {[regexp {^(input|output)\d+$} $base]} { return ports }
    if {[dict exists $scan_tree $name]} { return scan }
    if {[regexp {^(rebuffer|remap)\d+$} $base]} { return setup }
    if {[regexp {^load_slew\d+$} $base]} { return slew }
    if {[string match TIE* $cell]} { return tie }
    return other
}

proc cell_growth_report {} {
    lassign [netlist_cells $::build/synth/teesta_fpf.v] netlist scan_out_drivers
    set synth {}
    dict for {name cell} $netlist {
        if {$cell ne $::macro_master && ![regexp $::physical $cell]} { dict set synth $name $cell }
    }
    set final {}
    set uncounted {taps 0 fill 0 decaps 0}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock]} continue
        if {[regexp $::physical $cell]} {
            dict incr uncounted [expr {[string match TAP* $cell] ? "taps" : [string match DECAP* $cell] ? "decaps" : "fill"}]
            continue
        }
        dict set final [plain [$inst getName]] $cell
    }
    set scan_tree [scan_enable_tree]

    set causes {
        hold  "hold buffers (holdN)"
        setup "setup repair (rebufferN, remapN), less the synthesised cells it took out"
        clock "clock tree buffers (clkbuf_*)"
        scan  "scan: scan-enable buffer tree, less the scan-out port buffers of synthesis"
        tie   "tie cells (one a load, named after it)"
        ports "port buffers (inputN, outputN)"
        slew  "slew repair (load_slewN)"
        other "anything else"
    }
    set count {}
    foreach {cause label} $causes { dict set count $cause 0 }
    set detail {}
    set swapped 0
    set resized 0
    dict for {name cell} $final {
        if {[dict exists $synth $name]} {
            set before [dict get $synth $name]
            if {$before eq $cell} continue
            if {[string match DFF* $before] && [string match SDF* $cell]} { incr swapped } else { incr resized }
            continue
        }
        set cause [cause_of_new $name $cell $scan_tree]
        dict incr count $cause
        dict incr detail [list $cause added [regsub -all {\d+} [lindex [split $name .] end] N] $cell]
    }
    dict for {name cell} $synth {
        if {[dict exists $final $name]} continue
        set cause [expr {[dict exists $scan_out_drivers $name] ? "scan" : [string match TIE* $cell] ? "tie" : "setup"}]
        dict incr count $cause -1
        dict incr detail [list $cause removed "(synthesis)" $cell]
    }
    set difference [expr {[dict size $final] - [dict size $synth]}]
    set sum [tcl::mathop::+ {*}[dict values $count]]
    if {$sum != $difference} { error "the causes of cell growth sum to $sum, not to the difference $difference" }

    set text [underline "Cell growth, synthesis to the final layout" =]
    lappend text "Run: $::run." "Standard cells, without taps, fill, decaps and SRAMs, matched by instance name." "" \
        [format "%-76s %7d" "synthesised netlist ($::build/synth/teesta_fpf.v)" [dict size $synth]] \
        [format "%-76s %7d" "final database (8_eco)" [dict size $final]] \
        [format "%-76s %+7d" "difference" $difference] ""
    set table [list [join {cause cells} \t] [join [list synthesised [dict size $synth]] \t] \
        [join [list final [dict size $final]] \t]]
    foreach {cause label} $causes {
        lappend text [format "%-76s %+7d" $label [dict get $count $cause]]
        lappend table [join [list $cause [dict get $count $cause]] \t]
    }
    lappend text [format "%-76s %+7d" "sum" $sum] "" \
        [format "%-76s %7d" "flops swapped for scan flops one for one (no growth)" $swapped] \
        [format "%-76s %7d" "other cells kept by name and resized or given another threshold (no growth)" $resized] \
        [format "Not counted: %d taps, %d fill cells, %d decaps" \
            [dict get $uncounted taps] [dict get $uncounted fill] [dict get $uncounted decaps]] \
        "" "Detail: cause, added or removed, name pattern, cell, count"
    lappend table [join [list swapped $swapped] \t] [join [list resized $resized] \t]
    dict for {kind number} $uncounted { lappend table [join [list uncounted_$kind $number] \t] }
    foreach key [lsort [dict keys $detail]] { lappend text [format "  %-86s %6d" [join $key] [dict get $detail $key]] }
    write_lines $::out/cell_growth.txt $text
    write_lines $::out/cell_growth.tsv $table
    note "wrote $::out/cell_growth.txt"
}

if {$corner eq "slow" && $mode eq "func"} { cell_growth_report }

note "done, $corner corner, $mode mode"
