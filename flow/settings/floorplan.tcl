# Floorplan settings
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set aspect 1.3
set utilisation 0.63
# Outline budget of each SRAM, its bare 16.72 x 42.0 um footprint without the halo
set macro_budget_area 702.24
set core_margin 2.16
set channel 14.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_window 6.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
