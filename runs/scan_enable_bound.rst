==========================
scan_en in the flow's SDC
==========================

The layout constraints leave ``scan_en`` free, so that its buffer tree is
built and the shift paths get hold repair. At first the port took the clk
input budget of 270 ps like the stream inputs. Its tree reaches 14,667 scan
enables and 1,071 clock-gate test enables, and after the input delay it missed
setup at the clock gates' test pins. Repair then spent its effort on that tree:
the first placement at one lane ended 75 ps short, with ``scan_en`` paths and
the covariance squares mixed among the worst::

    -75.4 clk u_line_buffer.window_middle[1][16] -> g_lane[0].u_lane.u_covariance.overflow_1
    -63.1 clk s_axis_tvalid -> u_input.port_ready_q
    -46.4 clk scan_en -> u_line_buffer.stage3_centre_border

``scan_en`` changes only between shift and capture, and the sign-off modes
hold it by case analysis. The flow's SDC now bounds it to 700 ps from the
port with ``set_max_delay -ignore_clock_latency`` and drops its hold check.
The same RTL, synthesised again under the new constraints, then placed with
positive slack.

===================== ============ ============
Placement, one lane   270 ps input 700 ps bound
===================== ============ ============
setup WNS (ps)        -75.4        +5.5
setup TNS (ps)        -12,681.7    0
hold WNS (ps)         13.3         23.6
SLVT share            17.1%        14.6%
===================== ============ ============

Slacks are at the slow corner with ideal clocks and placement wires.
