# Checks of a finished layout, written to checks.txt in a stage's report folder

# A failed check is written down and the stage goes on, so that the database
# and its views stay available. The make target fails on any FAIL line.
proc check_layout {reports} {
    set block [ord::get_db_block]
    set checks {}

    # Placement; the report file is written only where faults are found
    file delete $reports/placement.rpt
    set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt}]
    lappend checks placement_faults [expr {$failed || [file exists $reports/placement.rpt]}]

    # Empty sites
    set row_area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set cell_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set site [[lindex [$block getRows] 0] getSite]
    lappend checks empty_sites [expr {round(($row_area - $cell_area) / ([$site getWidth] * [$site getHeight]))}]

    # Router markers
    # Markers between fixed shapes alone (macros and supply nets) are listed in
    # the report but not counted, as the router and sign-off do not count them.
    drt::check_drc -output_file $reports/drc.rpt
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
    }
    set markers 0
    set fixed 0
    set file [open $reports/drc.rpt]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
        set routed 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.*)} $source -> name] && $name ni $supplies} { set routed 1 }
        }
        if {$routed} { incr markers } else { incr fixed }
    }
    close $file
    lappend checks router_drc $markers
    puts "Router DRC: $markers markers on routed nets, $fixed between fixed shapes alone"

    # Unrouted nets
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    lappend checks unrouted_nets [llength $unrouted]
    foreach name [lrange $unrouted 0 19] { puts "Unrouted: $name" }

    write_checks $reports $checks
}

proc write_checks {reports checks {mode w}} {
    set lines {}
    foreach {name value} $checks {
        lappend lines [format "%-18s %6d  %s" $name $value [expr {$value == 0 ? "PASS" : "FAIL"}]]
    }
    set summary [open $reports/checks.txt $mode]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
}
