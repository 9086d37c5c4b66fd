# Placement: global placement, scan stitching by location, repair, legalisation
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings scan.tcl]
source [file join [file dirname [info script]] settings place.tcl]
load_checkpoint 3_scan

# Root clock gates
# The core clock's root gates and the registers that drive their enables go
# to the die centre, so that every gated branch starts from one short trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set roots {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match *.u_icg $name] || [string match *u_sram* $name]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || "clk" ni [lmap bterm [$clock getBTerms] { $bterm getName }]} continue
    lappend roots $inst
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL"} continue
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} { lappend roots [$iterm getInst] }
    }
}
set die [$block getDieArea]
lassign $clock_root_box box_width box_height
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set half_width [expr {int($box_width * $dbu / 2)}]
set half_height [expr {int($box_height * $dbu / 2)}]
set region [odb::dbRegion_create $block clock_roots]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] \
    [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}]
set group [odb::dbGroup_create $region clock_roots]
foreach inst [lsort -unique $roots] { $group addInst $inst }
puts "Clock roots: [llength [lsort -unique $roots]] cells held at the die centre"

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source [file join [file dirname [info script]] scan_stitch.tcl]
buffer_ports
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -incremental

estimate_parasitics -placement
repair_design
# SLVT may make up at most 28% of the cells, so sizing and logic repair go
# first and threshold swaps only mend what they leave.
repair_timing -setup -skip_vt_swap
repair_timing -setup -few_cells
detailed_placement
improve_placement
check_placement -verbose

save_checkpoint 4_place
