# Layout constraints of release 1.2: the released ones, with the depth
# inputs held 160 ps inside their budget
source constraints/flow.sdc

# Release 1.1 gave the chip at least 150 ps of slack at SS from the depth
# input pins into the input buffer, and 1.2 keeps it. Every repair of this
# layout, the slack that setup repair gives back to area included, works
# against an input delay raised by that much and 10 ps more for the
# difference between the layout's extraction and sign-off's.
set depth_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {270 + 160}] $depth_inputs
