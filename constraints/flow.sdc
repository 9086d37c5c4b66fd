# Layout constraints: functional clocks with scan_en left free
set clk_period 740.7
set hclk_period 2500
source constraints/clocks.sdc
source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/ahb.sdc

# Scan ports are timed against the functional clocks here, so that the
# chains and the shift paths' hold are repaired with the functional paths.
# The sign-off modes give them their shift budgets instead.
set scan_input_delay 270
set scan_output_delay 300
source constraints/scan.sdc

# scan_en is left free here and held by case analysis in the sign-off modes.
# It changes only between shift and capture, so its buffer tree gets a bound
# of one clk cycle less the setup margin, and no hold check.
set_max_delay 700 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source constraints/crossings.sdc
