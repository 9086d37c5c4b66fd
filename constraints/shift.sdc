# Scan shift mode
set clk_period 10000
set hclk_period 10000
source constraints/clocks.sdc

# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
set scan_input_delay 3000
set scan_output_delay 3000
source constraints/scan.sdc
source constraints/functional_idle.sdc
source constraints/crossings.sdc
