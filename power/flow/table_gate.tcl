# Release 1.3 on the 1.2 clock tree stage: each lane's threshold table behind
# its own clock gate, with the lane's load request
# The netlist change is small, so it is made on the 1.2 database after its
# clock tree and repair. A new placement or tree would move the clock's mean
# arrival, which the chip balances to, by more than the change is worth.
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
load_checkpoint_corners 5_start

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ ""} $name }
proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "$name is not in the database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc new_inst {master name x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $::block $cell [escaped $name]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} { odb::dbNet_create $::block [escaped $name] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no driver"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no output"
}

# The pin on a net where the way to the next scan input starts: that input
# itself, or the first of the hold buffers in front of it
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match hold* [plain [$inst getName]]]} continue
        set next [output_net $inst]
        for {set depth 0} {$depth < 64} {incr depth} {
            set found ""
            foreach load [$next getITerms] {
                if {[$load isOutputSignal]} continue
                if {[[$load getMTerm] getName] eq "SI"} { return $iterm }
                if {[string match hold* [plain [[$load getInst] getName]]]} { set found [$load getInst] }
            }
            if {$found eq ""} break
            set next [output_net $found]
        }
    }
    error "no scan input follows [$net getName]"
}

proc centre {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
    }
    list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

# Scan chains of the start layout
set chain_file [open $build/scan_chains_start.txt]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file

# Shared nets
# The load request takes the configuration copy's gate enable and the lane
# gate's registered enable. Its register and the new gate take the test
# enable of the lane gate, as every register and gate here does.
set config_load [pin_net [find_inst u_regs.u_config_gate.u_icg] ENA]
set lanes 0
while {[$block findInst [escaped "g_lane\[$lanes\].u_gate.u_icg"]] ne "NULL"} { incr lanes }
if {!$lanes} { error "no lane gates" }

for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix "g_lane\[$lane\].u_lane.u_classifier"
    set lane_gate [find_inst "g_lane\[$lane\].u_gate.u_icg"]
    set test_enable [pin_net $lane_gate SE]
    set enable_register [find_inst [expr {$lanes == 1 ? {lane_enable$_DFF_P_} : "lane_enable\[$lane\]\$_DFF_P_"}]]

    # Table registers and their leaves
    set table {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[string first "$prefix.table_entry" $name] == 0 && [string first ".used.value" $name] > 0
            && [$inst findITerm CLK] ne "NULL"} {
            lappend table $inst
        }
    }
    if {[llength $table] != 207} { error "lane $lane has [llength $table] table registers, not 207" }
    set leaves {}
    foreach inst $table { dict lappend leaves [[pin_net $inst CLK] getName] $inst }

    # Every leaf of the table hangs from one net, which the new gate takes as
    # its clock. The leaves then carry the table alone: another register on
    # them moves to the nearest leaf of that net that stays ungated.
    set parents {}
    set drivers {}
    foreach leaf [dict keys $leaves] {
        set driver [driver_of [$block findNet $leaf]]
        dict set parents [[pin_net $driver A] getName] 1
        dict set drivers $leaf $driver
    }
    if {[dict size $parents] != 1} { error "the table's leaves hang from [dict size $parents] nets" }
    set parent [$block findNet [lindex [dict keys $parents] 0]]
    set others {}
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set net [output_net [$iterm getInst]]
        if {![dict exists $leaves [$net getName]]} { lappend others $net }
    }
    if {![llength $others]} { error "no ungated leaf beside the table's" }
    set moved 0
    foreach leaf [dict keys $leaves] {
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$inst in $table} continue
            lassign [$inst getLocation] x y
            set best ""
            set nearest inf
            foreach net $others {
                lassign [[driver_of $net] getLocation] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $net
                }
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }

    # Gate between that net and the table's leaf buffers
    lassign [centre [dict values $drivers]] x y
    set gate [new_inst ICGx8DC_ASAP7_75t_L "$prefix.u_table_gate.u_icg" $x $y]
    set gated [new_net "$prefix.table_clk"]
    [$gate findITerm CLK] connect $parent
    [$gate findITerm SE] connect $test_enable
    [$gate findITerm GCLK] connect $gated
    dict for {leaf driver} $drivers {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $gated
    }

    # Load request: set by the configuration's load, cleared at the lane's
    # clock edge. The scan flop has only an inverted output.
    lassign [$enable_register getLocation] x y
    set request_name [expr {$lanes == 1 ? {tau_load$_DFFE_PP_} : "tau_load\[$lane\]\$_DFFE_PP_"}]
    set request [new_inst SDFHx1_ASAP7_75t_R $request_name $x $y]
    set request_n [new_net "power_tau_load_n_$lane"]
    set request_q [new_net "power_tau_load_$lane"]
    set request_d [new_net "power_tau_load_d_$lane"]
    set invert [new_inst INVx1_ASAP7_75t_R "power_tau_load_inv_$lane" $x $y]
    set next [new_inst AO21x1_ASAP7_75t_R "power_tau_load_next_$lane" $x $y]
    [$request findITerm CLK] connect [pin_net $enable_register CLK]
    [$request findITerm SE] connect [pin_net $enable_register SE]
    [$request findITerm D] connect $request_d
    [$request findITerm QN] connect $request_n
    [$invert findITerm A] connect $request_n
    [$invert findITerm Y] connect $request_q
    [$next findITerm A1] connect $request_q
    [$next findITerm A2] connect [pin_net $enable_register QN]
    [$next findITerm B] connect $config_load
    [$next findITerm Y] connect $request_d
    [$gate findITerm ENA] connect $request_q

    # The request joins the scan chain after the lane gate's enable register:
    # it takes that register's output, and the next scan input, directly or
    # through hold buffers, takes the request's.
    set enable_out [pin_net $enable_register QN]
    set cut [scan_successor $enable_out]
    $cut disconnect
    $cut connect $request_n
    [$request findITerm SI] connect $enable_out

    # Chain list with the request after the enable register
    set enable_name [$enable_register getName]
    set index [lsearch -exact $chain_lines "  $enable_name"]
    if {$index < 0} { error "$enable_name is on no chain in the list" }
    set chain_lines [linsert $chain_lines [expr {$index + 1}] "  [escaped $request_name]"]
    for {set head $index} {$head >= 0} {incr head -1} {
        if {[string match "chain *" [lindex $chain_lines $head]]} break
    }
    set fields [lindex $chain_lines $head]
    lset fields 3 [expr {[lindex $fields 3] + 1}]
    lset chain_lines $head [join $fields " "]

    puts "Table gate of lane $lane: 207 registers on [dict size $leaves] leaves behind it,\
        $moved other registers moved to ungated leaves; load request on chain [lindex $fields 1]"
}

set chain_file [open $build/scan_chains.txt w]
puts $chain_file [join $chain_lines \n]
close $chain_file

# Legal places, then repair of what the edit moved
# The 1.2 database has had its slack given back already, so only the
# repairs run here, and the rest of the design stays as it was.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_corners "after the edit"

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
report_cell_mix
save_checkpoint 5_cts
