# Depth in and corrected depth out, both on clk, tready included
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tuser* m_axis_tlast}]
set_load 5 $stream_outputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 270 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 300 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
