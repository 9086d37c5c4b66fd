============================
Placement, one and two lanes
============================

The flow ran from synthesis through placement on the current RTL, once at
one lane (the build default) and once at two for comparison. Both meet the
placement target of -37 ps worst setup slack at the slow corner, with ideal
clocks, 22 ps uncertainty and 5% derates.

=============================== ============= =============
Figure                          LANES = 1     LANES = 2
=============================== ============= =============
synthesised cells               77,821        139,956
cells by footprint (um2)        11,436        19,568
core (um)                       216.3 x 166.6 252.1 x 194.1
starting utilisation            62.9%         62.9%
placed standard cells           83,389        147,048
placed utilisation              67.6%         67.6%
scan flops, chains              14,667 in 17  21,476 in 17
setup WNS (ps)                  +10.9         -29.3
setup TNS (ps)                  0             -661.2
hold WNS (ps)                   +28.3         +15.4
SLVT share                      11.1%         10.7%
global route overflow           0             0
static drop VDD, VSS            1.97%, 0.80%  1.04%, 1.18%
=============================== ============= =============

At one lane the closest paths have 11 to 12 ps in hand. They are the
back-projection's 16-bit products behind the input samples, the ray
interpolator's column buffer, written from ``fetch_odd_column``, and the
covariance's squares and overflow flag::

    10.9 u_input.sample[0][3] -> g_lane[0].u_backproject.g_part[2].product_low[24]
    11.3 u_ray_interp.fetch_odd_column[3] -> u_ray_interp.column_fifo[0][18]
    11.7 u_line_buffer.window_middle[1][32] -> g_lane[0].u_lane.u_covariance.overflow_1
    11.8 g_lane[0].u_lane.u_covariance.variable[4].term[39] -> ...variable[4].pairs[45]

At two lanes the same stages fail by 13 to 22 ps, and the input stage's
start-of-frame logic by 29 ps::

    -29.3 s_axis_tuser -> u_input.port_ready_q
    -21.7 g_lane[1].u_lane.u_classifier.trace_1[15] -> ...u_classifier.limit_high[29]
    -18.0 g_lane[1].u_lane.u_covariance.variable[0].term[75] -> ...variable[0].total[13]
    -17.8 g_lane[1].u_lane.u_covariance.variable[5].term[55] -> ...variable[5].pairs[77]

The clock tree, its skew and hold repair still come, so these margins will
shrink. The paths above are the ones that the RTL should shorten first.

Repair at placement sizes and buffers first with threshold swaps barred, then
lets only the cells of failing paths change threshold. On the one-lane netlist
a single pass that may swap thresholds reached +16.5 ps at 12.6% SLVT. The two
passes are kept because SLVT is capped at 28% and the paths tighten after the
tree, where a free pass would spend SLVT on every path at once.

Checks on the one-lane layout:

- ``signoff run --early``: SIGNOFF PARTIAL, with lock, taps, sdc, constrained
  and exceptions passed in both modes. It notes that ``design.json`` names
  ``constraints/teesta_fpf.sdc`` as the flow's SDC, which no mode lists.
- ``scripts/check_floorplan.tcl``: passed (outline 1.299, 62.9% starting
  utilisation, 16 SRAMs fixed, R0 and MY, channels of 14.01 um, pins on their
  edges, supply pins on M9, 16 clk chains of 896 or 897 flops and one hclk
  chain of 325, six root clock gates in the centre box).
- ``scripts/check_cell_list.py``: no instance outside the approved list.
- ``signoff run --only crossings`` with the placed DEF standing in for the
  final layout: the seven synchronisers, the three qualified words and both
  reset pins match their entries.

Not run here: the clock tree, routing, extraction and the fast corner, so no
hold figure beyond the ideal-clock one and no DRC count.
