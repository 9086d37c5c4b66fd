# Floorplan settings of the portrait derivative
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# Die height over die width, read on the die itself
set die_aspect 1.3
set utilisation 0.63
# Outline budget of each SRAM, its bare 16.72 x 42.0 um footprint without the halo
set macro_budget_area 702.24
set core_margin 2.16

# SRAM blocks
# Each block stands in a corner and holds pairs of facing macros, listed from
# the core edge inward as group and the banks on the west and east side of
# the channel. The line buffer's twelve take the north corners beside the
# input, the ray grid the south-east corner, and the west edge below the
# north-west block stays open for the register port's pins.
set sram_blocks {
    north_west {{set0 0 1} {set0 2 3} {set2 0 1}}
    north_east {{set1 0 1} {set1 2 3} {set2 2 3}}
    south_east {{grid 0 1} {grid 2 3}}
}
set channel 14.0
set row_halo_y 0.6
# Pairs of a block stand this far apart. Abutted, the router could not reach
# the pins at the meeting corners without breaking M4 spacing to the other
# macro's supply stripe. The gap is too narrow for a row.
set pair_gap 0.960

# Pins
# Four tracks a pin, in the order that the 1.5 layout has them, turned a
# quarter clockwise
set pin_source grade/start.def
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_tracks 4
set pin_track_pitch 0.048

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
