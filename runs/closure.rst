==============
Closure report
==============

The fixes of this round changed the ECO's parasitics, the hand-off views,
the checks and the documents, but no input of the layout up to the ECO, and
the ECO passed the database through as before. A clean build then gave a
final DEF byte for byte equal to the one that passed sign-off at 8ba4fbc, and
the release run gave the same figures.

================================== ============== ==============
Figure                             RTL freeze,    Release run,
                                   8ba4fbc        0eb55f4
================================== ============== ==============
verdict                            SIGNOFF PASS   SIGNOFF PASS
setup, func, SS                    +22.7 ps       +22.7 ps
hold, func, FF                     +6.3 ps        +6.3 ps
hold, shift, FF                    +8.5 ps        +8.5 ps
port skew, clk                     11.0 ps        11.0 ps
static drop, VDD                   0.86%          0.86%
power at the workload              83.35 mW       83.35 mW
synthesised standard cells         76,863         76,863
final standard cells               85,023         85,023
die (um)                           219.132 x      219.132 x
                                   169.56         169.56
router and DRC markers             0 and 0        0 and 0
================================== ============== ==============

The figures below come from ``make closure-report`` in the clean checkout of
the release run, at commit 6911d25, on its final layout. The target runs four
sessions of the layout tool side by side (``scripts/closure_report.tcl``, 4
threads each): the slow and the fast corner in the ``func`` and ``shift``
modes. Each reads that corner's libraries, the database, one extraction and
the mode's constraints, with clocks propagated. The slow corner gives setup
paths, the fast corner hold paths. The target ran twice: on the finishing
stage's own extraction (``8_eco.spef``), and with
``CLOSURE_PARASITICS=signoff`` on the release run's sign-off extraction, SS at
the slow corner and FF at the fast one. Those two files are the same, as the
kit has one set of RC rules. Each session took 8 to 10 s. Slacks are the
layout tool's, in ps. The same target on the layout of the RTL freeze gave
the same reports.

Against the sign-off figures
============================

=================================================== ======== ============== ==========
Figure (ps)                                         Sign-off Here, sign-off Here, flow
                                                    command  extraction     extraction
=================================================== ======== ============== ==========
setup, func, SS                                     +22.7    +22.1          +21.4
hold, func, FF                                      +6.3     +6.2           +6.5
hold, shift, FF                                     +8.5     +8.5           +9.0
setup, shift, SS                                    +206.4   +206.4         +202.0
arc ``s_axis_tuser`` to ``s_axis_tready``, SS setup +67.5    +27.5          +27.8
same arc, FF hold                                   +29.5    +6.2           +6.5
same arc, SS hold                                   +56.7    +16.7          +17.1
clk, mean arrival at the registers, SS              236.1    236.0          235.8
clk port registers, farthest from the mean, SS      11.0     11.0           10.5
=================================================== ======== ============== ==========

The sign-off column's arc figures come from the timing record of the release
run. The worst hold end at func FF differs: here it is the arc, in
sign-off the path from ``ahb_hwdata[12]`` into ``u_regs.grid_rz_send[12]``
(+6.2 here). The two timers take an output delay with a reference pin
differently. The sign-off command's timer counts the capture from the
reference register's clock arrival on the same side as the launch; the
layout tool counts it from the other side, late at a hold check and early at
a setup check. Paths to output ports with such a budget therefore have less
slack here, by the spread of early and late arrival on the clock path:
40.0 ps at SS and 23.4 ps at FF on the arc, about 30 ps at SS and 18 ps at FF
from registers. The other classes agree within 0.6 ps at their worst ends. A
few register paths further down come out up to 4.4 ps lower here, from single
arcs of complex gates that the two timers take differently (an ``AO221`` on
the plane-fit path in the list below). Flow repair runs in the layout tool
and sees the lower figures, which is why the ECO trial found that the arc
cannot hold both raised margins (the record of the ECO trial, section Trial).

Worst paths by class
====================

The classes are: input port to register, register to output port, input port
to output port, register to register on one clock, register to an SRAM input
pin, SRAM to register, paths between ``clk`` and ``hclk`` both ways, and
paths from the output flops of the four reset synchronisers
(``u_core_reset_clk``, ``u_core_reset_hclk``, ``u_fabric_reset_clk``,
``u_fabric_reset_hclk``). The synchronisers are the plain flops that scan
insertion leaves out, and the output flop of each is the one that reaches no
other flop of its synchroniser. The crossings have a 500 ps bound without
clock latency and no hold check. In ``shift`` the stream and AHB ports have
a 7,000 ps bound and no hold check. The scan-input hold checks are timed in
both modes, so the worst register-to-register holds are the same scan paths
in both.

Worst slack of each class, on the sign-off extraction (the flow extraction in
brackets):

==================== ============= =============== ============= =============
Class                func SS setup shift SS setup  func FF hold  shift FF hold
==================== ============= =============== ============= =============
input to register    22.1 (21.4)   426.1 (424.5)   6.2 (7.5)     10.8 (10.4)
register to output   105.4 (104.1) 6377.4 (6366.8) 37.6 (38.9)   69.2 (72.2)
input to output      27.5 (27.8)   6910.8 (6910.7) 6.2 (6.5)     none
register to register 25.6 (21.4)   8574.8 (8557.6) 8.5 (9.0)     8.5 (9.0)
register to SRAM     305.3 (290.5) 9564.6 (9549.8) 13.2 (15.8)   13.2 (15.8)
SRAM to register     406.9 (408.9) 9666.2 (9668.2) 163.0 (162.2) 163.0 (162.2)
clk and hclk         206.4 (202.0) 206.4 (202.0)   none          none
reset synchronisers  105.4 (104.1) 6565.5 (6558.7) 43.6 (43.0)   43.6 (43.0)
all ends             22.1 (21.4)   206.4 (202.0)   6.2 (6.5)     8.5 (9.0)
==================== ============= =============== ============= =============

The five worst ends of each class follow, on the sign-off extraction. Depth
counts the cells on the data path after the startpoint, with the buffers and
inverters among them in brackets. Registers are named without their
synthesis suffix (``$_DFF_P_`` and the like) and without the pin, but for
scan inputs (``/SI``) and SRAM pins; ``...`` stands for the startpoint's own
hierarchy.

Setup, ``func``, SS:

==================== ===== =========== ==============================================================================
Class                Slack Depth (buf) Path
==================== ===== =========== ==============================================================================
input to register    22.1  11 (4)      s_axis_tvalid -> u_input.sample[3][10]
                     23.8  11 (4)      s_axis_tvalid -> u_input.sample[3][7]
                     35.0  12 (4)      m_axis_tready -> u_output.level[5]
                     44.1  13 (5)      s_axis_tvalid -> u_input.ev_long_line
                     44.8  11 (3)      m_axis_tready -> u_output.level[4]
register to output   105.4 4 (3)       u_core_reset_clk.reset_stage2 -> m_axis_tvalid
                     115.4 6 (4)       u_core_reset_clk.reset_stage2 -> s_axis_tready
                     196.6 2 (2)       u_output.head_data[6] -> m_axis_tdata[6]
                     196.7 2 (2)       u_output.head_data[1] -> m_axis_tdata[1]
                     198.2 2 (2)       u_output.head_data[19] -> m_axis_tdata[19]
input to output      27.5  4 (2)       s_axis_tuser -> s_axis_tready
register to register 25.6  18 (2)      g_lane[0].u_lane.u_classifier.trace_1[1] -> ...limit_low[29]
                     26.3  22 (1)      u_line_buffer.window_middle[1][16] -> g_lane[0].u_lane.u_covariance.overflow_1
                     27.4  15 (2)      g_lane[0].u_lane.u_covariance.variable[5].term[81] -> ...pairs[98]
                     28.9  15 (0)      g_lane[0].u_lane.u_plane_fit.c_xz_4[3] -> ...xz_low_product[22]
                     29.1  18 (2)      g_lane[0].u_lane.u_covariance.variable[1].term[73] -> ...pairs[92]
register to SRAM     305.3 3 (3)       u_line_buffer.g_set[0].g_bank[0].op_access -> ...u_sram.u_macro/ce_in
                     328.0 2 (2)       u_line_buffer.g_set[2].g_bank[2].op_data[15] -> ...u_sram.u_macro/wd_in[15]
                     333.0 3 (3)       u_line_buffer.g_set[2].g_bank[1].op_data[53] -> ...u_sram.u_macro/wd_in[53]
                     334.7 2 (2)       u_line_buffer.g_set[0].g_bank[2].op_data[43] -> ...u_sram.u_macro/wd_in[43]
                     335.3 2 (2)       u_line_buffer.g_set[2].g_bank[2].op_data[27] -> ...u_sram.u_macro/wd_in[27]
SRAM to register     406.9 0 (0)       u_line_buffer.g_set[1].g_bank[2].u_sram.u_macro/rd_out[10] -> ...capture[10]
                     407.3 0 (0)       u_line_buffer.g_set[1].g_bank[2].u_sram.u_macro/rd_out[12] -> ...capture[12]
                     407.3 0 (0)       u_line_buffer.g_set[1].g_bank[2].u_sram.u_macro/rd_out[11] -> ...capture[11]
                     407.4 0 (0)       u_line_buffer.g_set[1].g_bank[2].u_sram.u_macro/rd_out[13] -> ...capture[13]
                     407.6 0 (0)       u_line_buffer.g_set[1].g_bank[3].u_sram.u_macro/rd_out[59] -> ...capture[59]
clk and hclk         206.4 2 (1)       u_regs.snap_hold[6] -> u_regs.config_width[6]
                     239.8 1 (1)       u_regs.grid_rx[5] -> u_regs.word_ray[5]
                     248.6 1 (1)       u_regs.grid_ry[14] -> u_regs.word_ray[30]
                     254.8 1 (1)       u_regs.grid_index_gy[4] -> u_regs.word_gy[4]
                     255.8 1 (1)       u_regs.grid_index_gy[2] -> u_regs.word_gy[2]
reset synchronisers  105.4 4 (3)       u_core_reset_clk.reset_stage2 -> m_axis_tvalid
                     109.9 13 (5)      u_core_reset_clk.reset_stage2 -> u_input.sample[3][10]
                     111.6 13 (5)      u_core_reset_clk.reset_stage2 -> u_input.sample[3][7]
                     115.4 6 (4)       u_core_reset_clk.reset_stage2 -> s_axis_tready
                     131.9 15 (6)      u_core_reset_clk.reset_stage2 -> u_input.ev_long_line
==================== ===== =========== ==============================================================================

Setup, ``shift``, SS:

==================== ====== =========== ============================================================================
Class                Slack  Depth (buf) Path
==================== ====== =========== ============================================================================
input to register    426.1  2 (2)       hresetn -> u_fabric_reset_hclk.reset_stage1
                     427.1  2 (2)       hresetn -> u_fabric_reset_clk.reset_stage1
                     427.1  2 (2)       rst_n -> u_core_reset_hclk.reset_stage1
                     429.0  2 (2)       rst_n -> u_core_reset_clk.reset_stage1
                     6553.0 8 (1)       ahb_haddr[8] -> u_regs.resp_state[1]
register to output   6377.4 9 (3)       u_regs.dp_index[0] -> ahb_hrdata[8]
                     6394.9 9 (4)       u_regs.dp_index[0] -> ahb_hrdata[11]
                     6415.9 9 (4)       u_regs.dp_index[0] -> ahb_hrdata[7]
                     6420.7 9 (4)       u_regs.dp_index[0] -> ahb_hrdata[12]
                     6434.3 6 (3)       u_regs.dp_read -> ahb_hrdata[18]
input to output      6910.8 4 (2)       s_axis_tuser -> s_axis_tready
register to register 8574.8 26 (5)      u_regs.dp_index[3] -> u_regs.long_frames[3]
                     8575.0 26 (5)      u_regs.dp_index[3] -> u_regs.long_frames[1]
                     8575.8 26 (5)      u_regs.dp_index[3] -> u_regs.long_frames[12]
                     8575.8 26 (5)      u_regs.dp_index[3] -> u_regs.long_frames[5]
                     8575.9 26 (5)      u_regs.dp_index[3] -> u_regs.long_frames[7]
register to SRAM     9564.6 3 (3)       u_line_buffer.g_set[0].g_bank[0].op_access -> ...u_sram.u_macro/ce_in
                     9587.3 2 (2)       u_line_buffer.g_set[2].g_bank[2].op_data[15] -> ...u_sram.u_macro/wd_in[15]
                     9592.3 3 (3)       u_line_buffer.g_set[2].g_bank[1].op_data[53] -> ...u_sram.u_macro/wd_in[53]
                     9594.0 2 (2)       u_line_buffer.g_set[0].g_bank[2].op_data[43] -> ...u_sram.u_macro/wd_in[43]
                     9594.6 2 (2)       u_line_buffer.g_set[2].g_bank[2].op_data[27] -> ...u_sram.u_macro/wd_in[27]
SRAM to register     9666.2 0 (0)       u_line_buffer.g_set[1].g_bank[2].u_sram.u_macro/rd_out[10] -> ...capture[10]
                     9666.6 0 (0)       u_line_buffer.g_set[1].g_bank[2].u_sram.u_macro/rd_out[12] -> ...capture[12]
                     9666.6 0 (0)       u_line_buffer.g_set[1].g_bank[2].u_sram.u_macro/rd_out[11] -> ...capture[11]
                     9666.7 0 (0)       u_line_buffer.g_set[1].g_bank[2].u_sram.u_macro/rd_out[13] -> ...capture[13]
                     9666.9 0 (0)       u_line_buffer.g_set[1].g_bank[3].u_sram.u_macro/rd_out[59] -> ...capture[59]
clk and hclk         206.4  2 (1)       u_regs.snap_hold[6] -> u_regs.config_width[6]
                     239.8  1 (1)       u_regs.grid_rx[5] -> u_regs.word_ray[5]
                     248.6  1 (1)       u_regs.grid_ry[14] -> u_regs.word_ray[30]
                     254.8  1 (1)       u_regs.grid_index_gy[4] -> u_regs.word_gy[4]
                     255.8  1 (1)       u_regs.grid_index_gy[2] -> u_regs.word_gy[2]
reset synchronisers  6565.5 4 (3)       u_fabric_reset_hclk.reset_stage2 -> ahb_hreadyout
                     6616.6 3 (2)       u_fabric_reset_hclk.reset_stage2 -> ahb_hresp
                     6712.7 4 (3)       u_core_reset_clk.reset_stage2 -> m_axis_tvalid
                     6729.4 6 (4)       u_core_reset_clk.reset_stage2 -> s_axis_tready
                     9369.2 13 (5)      u_core_reset_clk.reset_stage2 -> u_input.sample[3][10]
==================== ====== =========== ============================================================================

Hold, ``func``, FF:

==================== ===== =========== ===================================================================================
Class                Slack Depth (buf) Path
==================== ===== =========== ===================================================================================
input to register    6.2   1 (1)       ahb_hwdata[12] -> u_regs.grid_rz_send[12]
                     7.9   1 (1)       ahb_hwdata[6] -> u_regs.grid_rz_send[6]
                     9.4   2 (1)       ahb_hwdata[26] -> u_regs.grid_ry[10]
                     9.5   2 (1)       ahb_hwdata[28] -> u_regs.grid_ry[12]
                     9.6   2 (1)       ahb_hwdata[31] -> u_regs.grid_ry[15]
register to output   37.6  2 (2)       u_output.head_data[56] -> m_axis_tdata[56]
                     38.0  2 (2)       u_output.head_data[57] -> m_axis_tdata[57]
                     39.1  2 (2)       u_output.head_data[58] -> m_axis_tdata[58]
                     39.3  2 (2)       u_output.head_data[52] -> m_axis_tdata[52]
                     39.5  2 (2)       u_output.head_data[47] -> m_axis_tdata[47]
input to output      6.2   4 (2)       s_axis_tuser -> s_axis_tready
register to register 8.5   0 (0)       g_lane[0].u_lane.u_classifier.point_mantissa[7] -> ...point_2[37]/SI
                     8.7   0 (0)       g_lane[0].u_backproject.point_q[16] -> u_line_buffer.window_top[2][12]/SI
                     8.9   0 (0)       u_output.array[16][33] -> u_output.pack_word[15]/SI
                     9.1   0 (0)       g_lane[0].u_lane.u_classifier.right_aligned[19] -> ...left_aligned[19]/SI
                     9.3   0 (0)       u_line_buffer.window_top[1][49] -> u_line_buffer.window_top[1][57]/SI
register to SRAM     13.2  1 (1)       u_line_buffer.g_set[0].g_bank[3].op_address[7] -> ...u_sram.u_macro/addr_in[7]
                     15.0  3 (3)       u_line_buffer.g_set[1].g_bank[2].op_address[2] -> ...u_sram.u_macro/addr_in[2]
                     15.2  3 (3)       u_line_buffer.g_set[1].g_bank[2].op_address[0] -> ...u_sram.u_macro/addr_in[0]
                     15.8  1 (1)       u_ray_interp.bank_write_data[31] -> u_ray_interp.g_bank[3].u_sram.u_macro/wd_in[31]
                     15.8  1 (1)       u_ray_interp.bank_write_data[31] -> u_ray_interp.g_bank[2].u_sram.u_macro/wd_in[31]
SRAM to register     163.0 0 (0)       u_ray_interp.g_bank[1].u_sram.u_macro/rd_out[5] -> u_ray_interp.bank_capture[1][5]
                     163.3 0 (0)       u_ray_interp.g_bank[1].u_sram.u_macro/rd_out[3] -> u_ray_interp.bank_capture[1][3]
                     164.1 0 (0)       u_ray_interp.g_bank[1].u_sram.u_macro/rd_out[2] -> u_ray_interp.bank_capture[1][2]
                     164.5 0 (0)       u_line_buffer.g_set[2].g_bank[0].u_sram.u_macro/rd_out[58] -> ...capture[58]
                     164.5 0 (0)       u_line_buffer.g_set[2].g_bank[0].u_sram.u_macro/rd_out[23] -> ...capture[23]
clk and hclk         none              hold is false between the clocks
reset synchronisers  43.6  1 (1)       u_core_reset_clk.reset_stage2 -> reset_root
                     53.0  2 (0)       u_fabric_reset_clk.reset_stage2 -> u_regs.event_req_c
                     53.5  2 (0)       u_fabric_reset_clk.reset_stage2 -> u_regs.snap_req_c
                     54.1  2 (0)       u_fabric_reset_clk.reset_stage2 -> u_regs.grid_valid_q
                     54.6  1 (0)       u_fabric_reset_hclk.reset_stage2 -> u_regs.frame_count[15]
==================== ===== =========== ===================================================================================

Hold, ``shift``, FF:

==================== ===== =========== ===================================================================================
Class                Slack Depth (buf) Path
==================== ===== =========== ===================================================================================
input to register    10.8  2 (2)       scan_in[16] -> u_regs.long_lines[14]/SI
                     22.8  2 (2)       scan_in[3] -> u_ray_interp.column_fifo[5][24]/SI
                     26.2  2 (2)       scan_in[7] -> reset_root/SI
                     28.2  2 (2)       scan_in[2] -> u_output.array[26][64]/SI
                     29.3  5 (5)       scan_in[0] -> u_ray_interp.bank_capture[0][6]/SI
register to output   69.2  2 (2)       u_ray_interp.column_fifo[2][24] -> scan_out[2]
                     74.8  3 (3)       u_line_buffer.g_set[2].g_bank[0].queue_data[0][35] -> scan_out[11]
                     74.9  2 (2)       u_output.array[20][53] -> scan_out[5]
                     77.0  2 (2)       u_output.array[16][19] -> scan_out[0]
                     78.9  2 (2)       u_line_buffer.g_set[2].g_bank[3].queue_address[0][1] -> scan_out[13]
input to output      none              no hold check on the stream ports in shift
register to register 8.5   0 (0)       g_lane[0].u_lane.u_classifier.point_mantissa[7] -> ...point_2[37]/SI
                     8.7   0 (0)       g_lane[0].u_backproject.point_q[16] -> u_line_buffer.window_top[2][12]/SI
                     8.9   0 (0)       u_output.array[16][33] -> u_output.pack_word[15]/SI
                     9.1   0 (0)       g_lane[0].u_lane.u_classifier.right_aligned[19] -> ...left_aligned[19]/SI
                     9.3   0 (0)       u_line_buffer.window_top[1][49] -> u_line_buffer.window_top[1][57]/SI
register to SRAM     13.2  1 (1)       u_line_buffer.g_set[0].g_bank[3].op_address[7] -> ...u_sram.u_macro/addr_in[7]
                     15.0  3 (3)       u_line_buffer.g_set[1].g_bank[2].op_address[2] -> ...u_sram.u_macro/addr_in[2]
                     15.2  3 (3)       u_line_buffer.g_set[1].g_bank[2].op_address[0] -> ...u_sram.u_macro/addr_in[0]
                     15.8  1 (1)       u_ray_interp.bank_write_data[31] -> u_ray_interp.g_bank[3].u_sram.u_macro/wd_in[31]
                     15.8  1 (1)       u_ray_interp.bank_write_data[31] -> u_ray_interp.g_bank[2].u_sram.u_macro/wd_in[31]
SRAM to register     163.0 0 (0)       u_ray_interp.g_bank[1].u_sram.u_macro/rd_out[5] -> u_ray_interp.bank_capture[1][5]
                     163.3 0 (0)       u_ray_interp.g_bank[1].u_sram.u_macro/rd_out[3] -> u_ray_interp.bank_capture[1][3]
                     164.1 0 (0)       u_ray_interp.g_bank[1].u_sram.u_macro/rd_out[2] -> u_ray_interp.bank_capture[1][2]
                     164.5 0 (0)       u_line_buffer.g_set[2].g_bank[0].u_sram.u_macro/rd_out[58] -> ...capture[58]
                     164.5 0 (0)       u_line_buffer.g_set[2].g_bank[0].u_sram.u_macro/rd_out[23] -> ...capture[23]
clk and hclk         none              hold is false between the clocks
reset synchronisers  43.6  1 (1)       u_core_reset_clk.reset_stage2 -> reset_root
                     53.0  2 (0)       u_fabric_reset_clk.reset_stage2 -> u_regs.event_req_c
                     53.5  2 (0)       u_fabric_reset_clk.reset_stage2 -> u_regs.snap_req_c
                     54.1  2 (0)       u_fabric_reset_clk.reset_stage2 -> u_regs.grid_valid_q
                     54.6  1 (0)       u_fabric_reset_hclk.reset_stage2 -> u_regs.frame_count[15]
==================== ===== =========== ===================================================================================

Clock tree
==========

Arrival of the rising edge at each flop's clock pin in ``func``, midway
between early and late as the port budgets take it, on the sign-off
extraction. The flow extraction gives the delays within 0.7 ps and the spreads
within 1.7 ps, but single gates up to 3.1 ps earlier (the grid-word gate and
three line-buffer SRAM gates). Port registers are those that a budgeted port
reaches, or that reach one, through logic or not.

====================================== ============== ============== ======== ========
Figure (ps)                            clk, SS        clk, FF        hclk, SS hclk, FF
====================================== ============== ============== ======== ========
insertion delay, min                   225.8          132.0          107.9    63.0
insertion delay, mean                  236.0          140.8          109.6    65.2
insertion delay, max                   250.1          151.5          112.5    66.9
port registers                         211            211            227      227
port register skew                     17.4           16.1           4.7      3.9
port register farthest from the mean   11.0           10.7           3.0      2.2
subtree means of the root gates        232.6 to 245.1 137.8 to 150.1 no gate  no gate
spread of those means                  12.4           12.3           0        0
spread over the nearest gates (groups) 21.0 (974)     18.8 (974)     4.4 (40) 3.2 (40)
SRAM clock pins                        235.4 to 249.2 137.1 to 150.3 none     none
====================================== ============== ============== ======== ========

Subtrees of the block's own gates (``u_icg``). Each SRAM gate drives its
macro alone; the macro's registers hang on the line-buffer or front-end gate.

=========================== ========= ============== ==============
Gate                        Registers Mean, SS       Mean, FF
=========================== ========= ============== ==============
``g_lane[0].u_gate``        6,200     232.6          137.8
``u_front_gate``            1,446     235.2          139.8
``u_line_gate``             3,205     239.6          142.9
``u_output_gate``           2,241     239.8          146.3
``u_regs.u_config_gate``    57        241.8          146.6
``u_regs.u_grid_word_gate`` 59        243.8          150.1
ungated (``clk`` port)      101       245.1          144.8
12 line-buffer SRAM gates   SRAM pin  243.2 to 249.2 142.3 to 150.3
4 ray-grid SRAM gates       SRAM pin  235.4 to 238.0 137.1 to 140.7
=========================== ========= ============== ==============

The tree holds buffers only: on ``clk`` 103 ``BUFx4``, 213 ``BUFx8``, 57
``BUFx12``, 92 ``BUFx16f`` and 4 ``BUFx24`` (469), on ``hclk`` 1 ``BUFx8``, 2
``BUFx12``, 18 ``BUFx16f`` and 1 ``BUFx24`` (22), all LVT. ``clk`` passes
989 clock gates (6 root gates, 16 SRAM gates and 967 that synthesis
inferred), ``hclk`` 39, all inferred. The six root gates (``ICGx8DC``) stand
in the 8 x 3 um box at the die's centre (109.57, 84.78), by cell centre:

================================= =============
Root gate                         x, y (um)
================================= =============
``g_lane[0].u_gate.u_icg``        112.27, 84.11
``u_front_gate.u_icg``            106.92, 85.72
``u_line_gate.u_icg``             112.27, 85.72
``u_output_gate.u_icg``           112.27, 83.83
``u_regs.u_config_gate.u_icg``    106.87, 84.11
``u_regs.u_grid_word_gate.u_icg`` 106.87, 83.56
================================= =============

Cell growth
===========

Standard cells of the synthesised netlist against the final database,
matched by instance name, without taps, fill, decaps and SRAMs, as the cell
list check counts them. Each cause is known by the names that the flow's
stages give, and the scan-enable tree by a walk from ``scan_en`` through
buffers and inverters, which ends only at scan-enable pins.

==================================================================================== ======
Cause                                                                                Cells
==================================================================================== ======
synthesised netlist                                                                  76,863
hold buffers (``holdN``: 2,535 ``BUFx2``, 1,292 ``BUFx4``)                           +3,827
setup repair: 4,201 ``rebufferN`` and 1,416 ``remapN``, less 3,208 synthesised cells +2,409
scan: 1,059 cells of the scan-enable tree, less the 17 scan-out port buffers         +1,042
clock tree buffers (``clkbuf_*``)                                                    +491
port buffers (137 ``inputN``, 127 ``outputN``)                                       +264
tie cells, one a load (63 at SRAM pins, 60 at flops)                                 +123
slew repair (``load_slewN``)                                                         +4
anything else                                                                        0
final database                                                                       85,023
==================================================================================== ======

The difference of 8,160 cells is the sum of the causes. The 13,630 scan flops
replaced flops one for one, and 22,237 other cells kept their names with
another size or threshold; neither adds cells. Not counted: 5,260 taps and
369,623 fill cells (there are no decaps).

What to try next
================

The worst class is the input port to a register, at both checks. At setup
the worst two ends are ``s_axis_tvalid`` into the input stage's sample buffer
(``u_input.sample[3][10]`` and ``[3][7]``): 11 stages, of which 4 are
buffers, the input buffer, a setup-repair buffer with a fanout of 32, and two
hold buffers (``BUFx4`` and ``BUFx2``) after the gate where this path meets
the short one from ``s_axis_tdata``. The two hold buffers cost 71 ps at SS.
At FF those ends now hold 37.7 and 37.9 ps, about 28 ps over the 10 ps margin
that hold repair aimed at after the tree, and the ``BUFx2`` alone is 11.9 ps
there and 29.7 ps at SS. We would take the ``BUFx2`` out on both ends, or move
the padding onto the ``s_axis_tdata`` branch, in the ECO stage, and then look
for the same pattern on every end within 30 ps of setup: hold buffers whose
end now holds more than their own delay plus the margin. That needs no change
to the frozen RTL. The lane's register paths come next (classifier,
covariance and plane fit, 15 to 22 stages with 0 to 2 buffers), where only
sizing or restructuring would help. At hold the worst ends are
``ahb_hwdata`` into the grid word registers of ``u_regs``, one stage each, at
6.2 ps. Their clock arrives 10.8 ps after the reference register's at FF, and
every ``hclk`` path has at least 600 ps of setup, so a hold buffer on the few
``ahb_hwdata`` ends under 10 ps costs nothing that matters.
