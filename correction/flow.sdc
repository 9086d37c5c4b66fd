# Layout constraints of release 1.7: those of 1.6, with the inputs on hclk
# held 14 ps inside their hold budget
source recovery/flow.sdc

# The SoC balanced hclk to 1.6's mean arrival, and 1.7's tree is new. Its
# first layout clocked the register port 10.0 ps later than 1.6 at FF, which
# would have left the AHB inputs at -1.9 ps of hold as that balance sees
# them. Every hold repair of this layout works against a minimum input delay
# of -14 ps on those inputs and on scan chain 16.
set_input_delay {*}[at_mean_arrival hclk] -min -14 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min -14 $fabric_scan_inputs
