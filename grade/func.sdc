# Functional mode of the 1.45 GHz grade
set clk_period 689.6
set hclk_period 2500
source constraints/clocks.sdc

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/ahb.sdc
source constraints/scan_idle.sdc
source constraints/crossings.sdc
