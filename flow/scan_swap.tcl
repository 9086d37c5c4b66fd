# Scan insertion, part one: every flop but the reset synchronisers' becomes an SDFH
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings scan.tcl]
load_checkpoint 2_grid

set block [ord::get_db_block]
set db [ord::get_db]

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set scan_enable_pin [$block findBTerm $scan_enable_port]
set scan_enable [$scan_enable_pin getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    $scan_enable_pin connect $scan_enable
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R)$} $master -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![regexp {^SDFH} $master]} {
            error "flop [$inst getName] is a $master, which has no scan twin here"
        }
        continue
    }
    set name [$inst getName]
    if {[excluded [string map {\\ ""} $name]]} {
        incr kept
        continue
    }

    # Replace in place: same name, same origin, every pin on its old net.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for SDFH, $kept reset synchroniser flops kept plain"

# Clock gates open in shift. Their test enables leave the tie cells for scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} { incr gates; continue }
    if {$net ne "NULL"} { $test_enable disconnect }
    $test_enable connect $scan_enable
    incr gates
}
puts "Scan: $gates clock gates take scan_en on their test enable"

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        break
    }
}

global_connect
save_checkpoint 3_scan
