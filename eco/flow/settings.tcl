# ECO settings

# Registers that only the new netlist has
set eco_new_registers {u_input_buffer.*}

# The released layout's chains
set eco_released_chains build/flow/scan_chains.txt

# The new registers sit behind this root gate
set eco_clock_gate u_front_gate.u_icg

# Setup margin of the repair on placement estimates, in ps, which the routes
# and the extraction then take back in part
set eco_place_setup_margin 40

# Size of the new clock gates
set eco_clock_gate_cell ICGx4_ASAP7_75t_L

# Stream inputs, and the setup margin that their paths into the input
# buffer keep, in ps; the repair aims above the goal of 150 to leave room for
# routing
set eco_stream_inputs {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}
set eco_stream_input_margin 220
set eco_clock_gate_levels 1

# Capture pins that get a branch of their own from their port
set eco_branch_pins {u_input_buffer.entry_user*/D u_input_buffer.entry_last*/D}
set eco_branch_buffer BUFx2_ASAP7_75t_R
set eco_branch_stages 3

# Margins of the timing ECO, in ps, above the released stage's zero: the new
# paths have had one repair on placement estimates only
set eco_timing_setup_margin 10
set eco_timing_hold_margin 5

# Ports that keep a buffer at their pin, and its cell
set eco_stream_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready}
set eco_port_buffer BUFx4_ASAP7_75t_R
