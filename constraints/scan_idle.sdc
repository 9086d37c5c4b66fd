# Scan ports in functional mode
# With scan_en low the scan inputs reach only unselected scan pins and the
# scan outputs carry nothing, so the specification gives them no budget in
# this mode. They keep the bound that the shift budget leaves (10 ns less 3 ns).
set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 7000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
