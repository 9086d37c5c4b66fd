# Power grid: rails, straps up to M9 with the block's supply pins, SRAM grids
source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings grid.tcl]
load_checkpoint 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $core_straps {
    lassign $strap layer width pitch
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
        -spacing [expr {$pitch / 2 - $width}] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6 and V8 arrays stand closer than the rule decks allow, so
# their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# Each macro brings VDD and VSS as M4 stripes across its width. M5 straps over
# the macro take them up to the core grid's M6.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}] -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_grid
