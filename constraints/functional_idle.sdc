# Stream and AHB ports in scan shift mode
set functional_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready
                                  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set functional_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tuser* m_axis_tlast
                                   ahb_hreadyout ahb_hresp ahb_hrdata*}]

# With scan_en high the functional inputs reach only unselected data pins and
# the outputs carry shifted values that nobody reads, so the specification
# gives them no budget in this mode. They keep a bound under the 10 ns clock.
set_max_delay 7000 -ignore_clock_latency -from $functional_inputs
set_max_delay 7000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
