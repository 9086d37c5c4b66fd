=======================================
First synthesis and the number of lanes
=======================================

The first synthesis of the full RTL ran at ``LANES`` = 2, on the slow corner
with the approved cells, registers kept by name and polarity, and clock gating.
It gave 141,730 cells, far above the planned 80,000 and above the 110,000
that sign-off fits in one level. One lane alone is 56,900 cells, so the same
RTL at ``LANES`` = 1 gave 79,139 cells, about 1% under the plan. The build
default is now one lane.

=================== ============ ============
Unit                LANES = 2    LANES = 1
=================== ============ ============
``g_lane[0]``       56,865       54,354
``g_lane[1]``       56,847       
``u_line_buffer``   12,025       11,190
``u_ray_interp``    6,714        5,243
``u_output``        4,739        4,717
``u_regs``          1,541        1,526
``u_input``         1,524        1,206
top level           1,442        870
total               141,730      79,139
area (um2)          19,493       11,294
=================== ============ ============

Areas leave out the 16 SRAMs. Synthesis's own estimate of the layout missed
the clock by 204 ps at two lanes and by 42 ps at one. At two lanes its latest
path ran from ``s_axis_tuser`` through 20 cells of ``u_input`` into
``port_ready_q``, after the port's 270 ps input delay::

    Endpoint u_input/port_ready_q$_DFF_P_/D, slack -260.4833
    Startpoint s_axis_tuser, rising edge of clk
      270.0000   270.0000   input delay and latency
       27.9210   322.5440 v  2  6.1749  _3071_/A -> Y (AND2x4_ASAP7_75t_SL) s_axis_tready
       ...
                 956.4460   arrival at u_input/port_ready_q$_DFF_P_/D

The same net also drives ``s_axis_tready``, so the stream's ready depends on
its start-of-frame input within the cycle. That path goes from port to port
through 300 ps of output budget as well, and the RTL needs to take it out.

The RTL changed while these runs were made. The current netlist at one lane
has 77,821 cells and 11,207 um2 of cells.
