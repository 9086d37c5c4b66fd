============================
Power closure of release 1.3
============================

Release 1.3 is the 1.1 RTL with the residual test's threshold table behind
a clock gate of its own, opened by a per-lane load request (plan, section
Power closure (release 1.3)). The change is made as an edit on the 1.2
database after its clock tree, which the 1.2 flow then routes, fills and
repairs on 1.1's outline and pins. It meets the power goal
that 1.2 missed by 0.146 mW. This record gives the register census, the
change and its gain at the clock-tree stage and routed, and the layout's
timing, clock arrival and interface against 1.1 and 1.2.

Register census
===============

``scripts/register_census.py`` on the 1.2 final netlist, with sign-off's
power by instance and workload activity from the 1.2 sign-off run at
6b5e94f. A register group is its RTL bus or array. "Changes" gives the
share of core clock cycles in which the group's busiest bit changes, which
the group's own share is at least, and the sum over its bits, which it is
at most. "Clocked" is the share of cycles in which its clock pin sees an
edge. The largest groups are the lane's pipeline:

================================================ ====== ======== ========== =======
Group                                            Flops  Power    Changes    Clocked
================================================ ====== ======== ========== =======
covariance ``variable[*].term``                  600    1.438    52-100%    95%
line buffer ``op_data``                          768    1.199    12-100%    79%
covariance ``variable[*].pairs``                 600    1.092    49-100%    95%
lane ``point_pipe``                              384    0.662    50-100%    95%
line buffer ``window_top``, ``window_middle``    384    0.705    50-100%    95%
================================================ ====== ======== ========== =======

Of the 408 groups (13,706 registers, 17.815 mW), 175 change in under 5% of
cycles by the first measure while clocked in over 5%: 799 registers and
1.105 mW. Those above 0.03 mW, and the rest by kind:

================================================ ====== ======== ============ ==============================
Group                                            Flops  Power    Changes      Signal that says when to load
================================================ ====== ======== ============ ==============================
classifier ``table_entry[*].used.value``         207    0.321    0.000-0.01%  snapshot or core reset
                                                                              (``config_clk``)
ray interpolator ``pair_slope``                  66     0.097    2.0-54%      a new pair of grid columns,
                                                                              not named in the RTL
ray interpolator ``pair_base``                   63     0.092    2.3-66%      as ``pair_slope``
line buffer ``queue_count``                      24     0.038    0.1-0.3%     a request or its answer,
                                                                              a counter
classifier ``threshold``                         23     0.037    3.3-6.8%     none, a pipeline stage
lane ``count_pipe``                              20     0.031    3.2-18%      none, a pipeline stage
the other 163 groups (valid, flags, exponents,   310    0.440    under 5%     none in most, pipeline stages
shift amounts, small counters)
register port event counters (five)              80     0.040    0.00%        an applied event, on ``hclk``
output FIFO ``level``                            6      0.009    0.00%        a sink stall
================================================ ====== ======== ============ ==============================

Power in mW. The expected saving of a gated group is about its power less
its data switching, since a register's cost is its clock pin: 0.32 mW for
the table, about 0.18 mW for the two pair groups, 0.04 mW for the event
counters. Only the table both has its load condition in the design and
closes the gap alone. The pair registers load at every pixel group that the
interpolator issues, and their value changes only when the group crosses a
grid column, which the RTL would have to derive. They were kept as the next
step if the table alone fell short.

The census also splits the hold buffers by whether their chain ends on a
scan input: 2,048 on scan paths draw 0.133 mW, and 2,469 on functional
paths 0.211 mW. (The 1.2 record counted 2,060 on scan paths by its own
rule.)

The change
==========

Each lane's table sits behind a clock gate of its own, whose enable is a
load request of the lane, set where the configuration copy loads and
cleared at the lane's next clock edge (``eco/power_rtl.patch``). The 1.3
synthesis netlist is 1.1's with the request's cone and the gate from a
synthesis of the patched RTL, and the table's registers moved onto the gate
(``power/flow/synth_netlist.py``)::

    build/power/flow/synth_eco/teesta_fpf.v: 77273 cells; registers retired 0,
    added 2; endpoints changed 2; cells removed 0, added 8; registers moved to a
    new clock gate 207

The layout is the 1.2 database after its clock tree and repair with the
change made there (``power/flow/table_gate.tcl``), then the 1.2 routing,
fill and timing ECO stages, 2 minutes on 8 threads::

    Table gate of lane 0: 207 registers on 8 leaves behind it, 30 other
    registers moved to ungated leaves; load request on chain 8
    Timing after the edit at slow: setup -1.2 ps (TNS -1.2), hold 22.2 ps (TNS 0.0)
    Timing after repair at slow: setup 9.5 ps (TNS 0.0), hold 24.9 ps (TNS 0.0)
    Timing after repair at fast: setup 129.7 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)

Every stage check of the flow passed (placement, empty sites, router DRC,
unrouted nets, setup and hold at both corners).

The pair at the clock-tree stage, on the layout tool's estimate with the
workload's activity on each stage's own netlist (``scripts/power_window.tcl``,
typical corner, placement estimates):

================================= ========= ========= ========= =========
Clock tree stage                  Registers Logic     Clock     Std cells
================================= ========= ========= ========= =========
1.2 (5_cts of its flow)           19.218    18.619    6.263     44.100
1.3 (the edit on it)              18.851    18.596    6.158     43.605
change                            -0.367    -0.023    -0.105    -0.495
================================= ========= ========= ========= =========

All figures in mW. The clock network gains by the table's eight leaf
buffers, which no longer switch through the burst.

Routed, on sign-off's own power check with 1.1's configuration and the
workload on the final netlist (``signoff run signoff/teesta_fpf_1_3.toml
--only power``)::

    PASS  power        4 of 4 items passed
    figures: power_mw=78.574

=============================== ========== ========== ==========
Figure                          1.1        1.2        1.3
=============================== ========== ========== ==========
``power_mw``                    83.610     79.070     78.574
``macro_power_mw``              36.787     36.784     36.784
standard cells                  46.822     42.286     41.790
change against 1.1                         -9.69%     -10.75%
``clock_power_mw``              9.865      7.059      6.959
``sequential_power_mw``         19.115     17.815     17.441
``combinational_power_mw``      17.843     17.412     17.391
``leakage_power_mw``            2.198      2.166      2.165
``workload_ns``                 240,283.45 240,283.45 240,283.45
``workload_energy_nj``          20,090     18,999     18,880
=============================== ========== ========== ==========

The standard cells are 0.350 mW under the 42.140 mW goal. On sign-off's
report by instance, the table's 207 registers draw 0.0001 mW (0.321 in 1.2),
its eight leaf buffers nothing (0.121), the new gate 0.0009 and the request
register 0.0016. The census of the 1.3 layout gives all registers 17.441 mW
against 17.815, and 2,048 hold buffers on scan paths (0.132 mW) and 2,426
on functional paths (0.209 mW).

Layouts tried and dropped
=========================

The first four layouts of 1.3 ran the 1.2 flow from the start, or from a
placement seeded with 1.2's, and each moved the clock's mean arrival or the
output hold past what the chip balances to. Arrival shifts are against 1.1
at SS on sign-off's extraction, from the closure report.

==================================== ============ ============ =============== ============================
Layout                               ``clk``      ``hclk``     Output hold FF  Verdict
==================================== ============ ============ =============== ============================
table on the snapshot's clock,       +6.6         +17.9        42.6 corrected  arrival missed; standard
1.2 flow from the start                                                        cells 41.994 mW
table gate and request, 1.2 flow     266.0-290.0  137.6-142.2                  dropped at the tree: a level
from the start                       at CTS       at CTS                       more in both trees (1.2:
                                                                               254.3-278.9, 119.6-124.5)
the same, placement seeded with      +0.8         +1.9         23.4 corrected  output hold missed: cells kept
the 1.2 places                                                                 synthesis's thresholds
the same, seeded with places and     +9.2         +2.7         35.9 corrected  ``clk`` arrival missed: the
cells                                                                          whole tree is rebuilt
edit on the 1.2 tree stage (1.3)     +4.0         +5.0         35.1 corrected  kept
==================================== ============ ============ =============== ============================

The first layout met the power goal on sign-off's check (78.778 mW, 36.784
in the SRAMs, 41.994 in the standard cells), and its sign-off run passed
every check it reached before it was stopped (lock, rebuilt, size,
structure, bench, design, placement, coverage, equiv, parasitics,
electrical, slack, corners, grid, frozen, macros, crossings, lvs, routing).
But its snapshot registers, which fed the table's multipliers, were drawn
toward the lane, the fabric clock's sinks spread, and the tree builder gave
``hclk`` 48 buffers in four levels where 1.2 has 23 in three. Its interface
also corrected the AHB input hold at FF to -0.1 ps. The second layout's
trees came out a level deeper again on a netlist that differs from 1.1's in
10 cells, so the tree builder's depth, not the change, decided the arrival.
Seeding the placement with 1.2's places kept the trees, but without global
placement's own sizing 12,255 cells stayed SLVT against 6,999, and the
output registers and buffers of ``m_axis_tdata`` were LVT and SLVT, which
took 11 ps from the output hold. With 1.2's cells as well, the rebuilt
``clk`` tree came out 9.2 ps later. The edit on the 1.2 tree stage leaves
that tree in place, and the ``hclk`` tree is not touched; its 0.7 ps against
1.2 comes from the new routing.

An assertion of the first form armed itself at the first edge of the
snapshot's clock and failed in four-state runs (review row 53). Both forms
arm it by a real load now.

Result
======

The 1.3 layout was checked by the sign-off command whole with
``--release`` in a clean checkout at 53f27fd (run record Release 1.3),
2,375 s. Some of its lines::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 490 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS teesta_fpf_1_3: 31 passed; not applicable: antenna, levels, faults

Setup is +9.2 ps at func SS, hold +8.1 ps at func FF and +9.1 ps in shift
mode at FF, the port skew 8.9 ps, the static drop 0.89%, and no router or
DRC marker is left.

Worst paths by class, setup at SS and hold at FF, on sign-off's extraction
(closure reports of the three layouts, ps):

=================================== ========= ========= ========= ======== ======== ========
Class                               Setup 1.1 Setup 1.2 Setup 1.3 Hold 1.1 Hold 1.2 Hold 1.3
=================================== ========= ========= ========= ======== ======== ========
register to register                +18.7     +14.0     +9.1      +8.9     +9.3     +9.1
depth input to register             +167.4    +189.5    +183.7    +8.1     +16.9    +23.2
other input to register             +34.3     +51.2     +26.0     +6.2     +7.8     +8.1
register to output                  +87.4     +60.9     +66.3     +37.3    +34.6    +33.9
register to SRAM                    +305.3    +288.1    +294.2    +13.2    +15.8    +15.6
SRAM to register                    +406.9    +410.5    +409.5    +163.0   +162.1   +161.9
crossing                            +204.5    +223.0    +243.0
reset                               +77.6     +65.0     +67.3     +53.0    +38.2    +42.0
=================================== ========= ========= ========= ======== ======== ========

The register-to-register setup fell from 14.0 to 9.1 ps, because the repair
after the edit gives slack back again, as the setting that spends it is
kept with the database. The other inputs' setup is ``m_axis_tready`` into the
output FIFO's level.

The clock's mean arrival against 1.1, on the same timer and extraction
(``make power-check-arrival``):

========= ======== ====== ====== ====== ==========
Clock     Corner   1.1    1.2    1.3    Shift 1.3
========= ======== ====== ====== ====== ==========
``clk``   SS       236.7  241.1  240.7  +4.0
``clk``   TT       175.3  177.7  177.6  +2.3
``clk``   FF       141.3  142.5  142.5  +1.2
``hclk``  SS       109.6  113.9  114.6  +5.0
``hclk``  TT       80.6   83.6   83.9   +3.3
``hclk``  FF       65.2   67.4   67.6   +2.4
========= ======== ====== ====== ====== ==========

The interface as a chip balanced to 1.1 sees it (``make
power-check-interface``), each class's worst slack corrected by the shift of
its clock that is worse for it::

    class     check   released      new   shift  corrected
    in_depth  setup      167.4    183.7    +4.0      187.7   (clk)
    in_depth  hold         8.1     23.2    -1.2       22.0   (clk)
    in_reg    setup       34.3     26.0    +4.0       30.0   (clk)
    in_reg    hold         6.2      8.1    -2.4        5.7   (clk, hclk)
    reg_out   setup       87.4     66.3    -4.0       62.3   (clk)
    reg_out   hold        37.3     33.9    +1.2       35.1   (clk)
    register to output hold at FF: 35.1 ps corrected, at least 32.3 (released 37.3 less 5)
    INTERFACE CHECK PASSED

The port registers' own mean on ``clk`` is 238.8, 176.7 and 142.1 ps at SS,
TT and FF (1.1: 237.3, 179.2 and 147.4), printed and not judged. The check
was seen to fail on a copy of the 1.3 report whose register-to-output hold
at FF is 10 ps under 1.1's (``make power-check-interface-fails``).

The function checks of the patched RTL (``signoff run ... --only
design,bench,coverage,mutants``) passed, and the default mutant draw gave 47
caught, 3 proved equivalent and 3 survivors, the same three as 1.1's, in RTL
that 1.3 does not change. No drawn mutant falls in the new logic. A mutant
that holds the new request or gate open changes no output (review row 55),
so it would be left to the proof.

``routed_1_3.png`` shows the 1.3 layout.

Not checked
===========

The gain was judged on the layout tool's estimate at the clock tree stage,
and the routed layout only on sign-off's power check. Glitch power is
counted by neither. LANES 2 and 3 were simulated and not laid out. The
``hclk`` arrival shift at SS is 5.0 ps on the closure report's 0.1 ps
figures, at the bound.
