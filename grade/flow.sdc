# Layout constraints of the 1.45 GHz grade: the released layout constraints
# at the grade's period, with the depth inputs held inside their budget
set clk_period 689.6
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
set_max_delay 650 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source constraints/crossings.sdc

# Release 1.1 gave the chip at least 150 ps of slack at SS from the depth
# input pins into the input buffer. That margin is absolute, so the grade
# keeps it, with 10 ps more for the difference between the layout's
# extraction and sign-off's.
set depth_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {270 + 160}] $depth_inputs
