# Scan chains, 0 to 15 on clk and 16 on hclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set fabric_scan_inputs [get_ports {scan_in[16]}]
set fabric_scan_outputs [get_ports {scan_out[16]}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_input_delay $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max $scan_input_delay $fabric_scan_inputs
set_input_delay {*}$outside -min 0 $fabric_scan_inputs
set_output_delay {*}$outside -max $scan_output_delay $fabric_scan_outputs
set_output_delay {*}$outside -min 0 $fabric_scan_outputs
