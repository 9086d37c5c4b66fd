=============================
Power recovery of release 1.2
=============================

Release 1.2 lays the 1.1 netlist out anew on 1.1's outline, pins and SRAM
places, with the changes that the plan gives (section Power recovery
(release 1.2)). This record gives the baseline, how each change was judged,
the attempts that were dropped, and the routed results.

Baseline
========

Sign-off's power check on the 1.1 layout, with the 1.1 configuration
(``signoff run signoff/teesta_fpf_eco.toml --only power -j 4``, sign-off
1.6d, at commit b436e54, 1,008 s). The activity is the bench's workload run
on the final netlist, at the typical corner, with each SRAM at its Liberty
power plus 1.5 mW::

    PASS  power        4 of 4 items passed, 1008 s
    figures: power_mw=83.61

=============================== ============
Figure                          1.1
=============================== ============
``power_mw``                    83.610 mW
``macro_power_mw``              36.787 mW
standard cells (the difference) 46.822 mW
``clock_power_mw``              9.865 mW
``sequential_power_mw``         19.115 mW
``combinational_power_mw``      17.843 mW
``leakage_power_mw``            2.198 mW
``workload_ns``                 240,283.45 ns
``workload_energy_nj``          20,090 nJ
=============================== ============

Every bar of 1.2 is a fraction of these: standard cells at most
0.90 x 46.822 = 42.140 mW, total at most 83.610 mW, SRAMs at most
36.787 mW, and ``workload_ns`` within 0.5% (239,082 to 241,485 ns). The 1.2
configuration states them as goals.

The project's idle-power check measures something else: the frame window
alone (228,429 ns) with its own activity and extraction. On 1.1 it gives
50.001 mW for the standard cells under the workload and 2.735 mW in idle, a
ratio of 5.5% (``make eco-check-idle-power`` on the 1.1 layout, as in its
release record). Those
figures are compared only with the same check on 1.2, below.

Where the power went
====================

Sign-off's report by instance (``power/instances.tsv``), each cell put in a
group by what put it there, matched by name against the synthesis netlist:

============================== ======= ======== ===========================
Group                          Cells   Power    What stands out
============================== ======= ======== ===========================
registers                      13,706  19.11 mW 1.5 uW a clocked register,
                                                2.0 uW when its data moves
synthesis logic as mapped      37,832  8.90 mW
synthesis logic, resized       21,338  5.82 mW
clock tree buffers             491     7.91 mW  187 drive only gates and
                                                buffers (3.74 mW)
clock gates                    1,038   1.95 mW  1,016 from synthesis in 131
                                                groups of one enable
setup repair buffers           5,454   2.43 mW
hold buffers                   3,961   0.35 mW  1,693 on scan paths
logic rebuilt by repair        1,565   0.30 mW
============================== ======= ======== ===========================

A clock gate's clock pin is 2.27 fF, against 0.48 fF for a register's, and
switches every cycle whatever the gate's enable, so the 1,038 gates on the
tree cost about 1.6 mW of the tree's switching and 1.1 mW of their own. Hold
buffers are small cells on short paths and draw little. Registers that are
clocked with unchanged data (2,060 in the lane, 3.2 mW) are quiet because of
the data, such as the upper bits of a sum, and no enable says when; only the
classifier's table of tau x N^2 (207 flops, 0.32 mW) holds a value that an
enable could name. That table was left alone, since 0.7% does not pay for an
RTL change with its review and bench runs.

Changes, judged in pairs
========================

Each change was judged after the clock tree and hold repair, on the layout
tool's power report with the activity of the workload run on that stage's
own netlist in the simulator (``scripts/power_window.tcl``: typical corner,
placement estimates, ideal clocks). The first row is the released flow with
only the outline and pins taken from 1.1.

================================= ========= ========= ========= =========
Stage layout (clock tree stage)   Registers Logic     Clock     Std cells
================================= ========= ========= ========= =========
released flow on 1.1's outline    20.53     18.96     8.48      47.97
+ clock gates of one enable       20.34     19.03     6.39      45.76
merged
+ repair gives spare slack back   19.70     18.96     6.34      45.00
+ placement prices power, density 19.64     18.64     6.44      44.72
0.76
+ no register above ``SDFHx2``    19.22     19.76     6.27      45.24
================================= ========= ========= ========= =========

All figures in mW. The register size cap reads worse at this stage, because
the setup repair after the tree adds buffers behind the small registers, but
better once routed (below), where the repairs at global route size the
logic against real wires.

Routed layouts on sign-off's own power check, same configuration and
workload as the baseline:

================================= =========== ========= ======== ========
Routed layout                     Std cells   Change    SRAMs    SLVT
================================= =========== ========= ======== ========
1.1 (baseline)                    46.822 mW             36.787   10.4%
merged gates, spare slack         43.416 mW   -7.3%     36.791   10.3%
+ power-priced placement (0.76)   42.856 mW   -8.5%     36.784   8.4%
+ register size cap               42.319 mW   -9.6%     36.784   6.3%
+ density 0.80, depth-input       42.286 mW   -9.7%     36.784   7.6%
margin, hclk gates kept (1.2)
================================= =========== ========= ======== ========

The first routed layout also put 0.004 mW more into the SRAMs (their output
nets to the capture registers were longer), which the goal on the SRAMs
catches.

Tried and dropped
=================

- ``repair_timing -recover_power`` changed no cell, on the placed and on the
  routed layout (every step taken back).
- Cells with 60 ps of setup slack or more taken one drive down on the
  estimate, 2,050 of them, in rounds that are taken back on a loss of setup,
  hold, slew or capacitance: 0.07 mW on the clock tree stage's estimate with
  the first layout's activity, too little for another stage.
- Registers kept off LVT by repair: the SLVT share rose to 10.5%, over 1.1's
  10.4%.
- A larger slew at the tree's leaves (-max_slew of 50, 60 and 75 ps), smaller
  tree buffers, and larger leaf clusters: each within 0.4 mW either way on
  the estimate, with the clock's arrival and the hold buffers moving against
  it. A tree built without regard to the data paths drew 3.7 mW more.
- A hold margin of 5 ps instead of 10 after the tree: no change.
- Merging the 39 gates on ``hclk`` too: that small tree took a level more and
  its registers 23 ps more insertion delay, so those gates are kept.
- Placement at density 0.84: the clock's mean arrival moved 5.8 ps on ``clk``
  and 6.2 ps on ``hclk`` at SS, over the 5 ps allowed.
- Sizing up the tree's upper buffers to pull the arrival back: each step made
  it later, since the larger buffers load the level above.

Result
======

The 1.2 layout is the fourth row above, built by ``make`` at commit 6b5e94f
and checked by the sign-off command whole on ``signoff/teesta_fpf_1_2.toml``
(2,377 s): 29 checks passed, ``goals`` failed on the standard cells alone and
``record`` had no row yet::

    FAIL  goals        9 of 10 items passed, 0 s
            fail standard_cell_power_mw: 42.286 (at most 42.14)
    SIGNOFF FAIL teesta_fpf_1_2 (not signed off): 29 passed; failed: goals, record; not applicable: antenna, levels, faults

The goal is 0.15 mW away and stands in ``signoff/pending``. Three layouts
each took the power further, and the fourth that met it (density 0.84,
42.133 mW with 36.785 mW in the SRAMs) moved the clock's mean arrival by
5.8 ps on ``clk`` and 6.2 ps on ``hclk`` at SS on the layout's own
extraction. The arrival is what the chip balances its tree to, so 1.2 keeps
the density of 0.80. What limits the saving is the registers: they are
17.8 of the 42.3 mW, and each one that the workload clocks draws about
1.5 uW whether its data moves or not.

By group, 1.1 against 1.2, on sign-off's report by instance:

============================== ============== ============== =========
Group                          1.1            1.2            Change
============================== ============== ============== =========
registers                      19.11 mW       17.82 mW       -1.30
clock tree buffers             7.91 (491)     6.64 (692)     -1.27
clock gates                    1.95 (1,038)   0.42 (179)     -1.53
synthesis logic as mapped      8.90           8.22           -0.68
synthesis logic, resized       5.82 (21,338)  6.00 (22,027)  +0.18
setup repair buffers           2.43 (5,454)   2.38 (5,464)   -0.05
logic rebuilt by repair        0.30 (1,565)   0.44 (2,080)   +0.14
hold buffers                   0.35 (3,961)   0.35 (4,517)   0.00
standard cells                 46.82          42.29          -4.54
============================== ============== ============== =========

The clock network (tree buffers and gates) fell from 9.86 to 7.06 mW, with
a tree of more buffers but 859 fewer gates on it, and the registers by
1.3 mW, since none is above ``SDFHx2`` and the gated ones stand on shorter
leaf nets. Of the hold buffers 2,060 pad scan paths (1,693 in 1.1) and 328
the SRAM inputs (456).

Worst paths by class, setup at SS and hold at FF, on sign-off's extraction
(closure reports of both layouts):

=================================== ============ ============ ========== ==========
Class                               Setup 1.1    Setup 1.2    Hold 1.1   Hold 1.2
=================================== ============ ============ ========== ==========
register to register                +18.7        +14.0        +8.9       +9.3
depth input to register             +167.4       +189.5       +8.1       +16.9
other input to register             +34.3        +51.2        +6.2       +7.8
register to output                  +87.4        +60.9        +37.3      +34.6
register to SRAM                    +305.3       +288.1       +13.2      +15.8
SRAM to register                    +406.9       +410.5       +163.0     +162.1
crossing                            +204.5       +223.0
reset                               +77.6        +65.0        +53.0      +38.2
=================================== ============ ============ ========== ==========

The clock's mean arrival, on the same timer and extraction for both
(``make recovery-check-arrival``):

========= ======== ====== ====== =======
Clock     Corner   1.1    1.2    Shift
========= ======== ====== ====== =======
``clk``   SS       236.7  241.1  +4.4
``clk``   TT       175.3  177.7  +2.4
``clk``   FF       141.3  142.5  +1.2
``hclk``  SS       109.6  113.9  +4.3
``hclk``  TT       80.6   83.6   +3.0
``hclk``  FF       65.2   67.4   +2.2
========= ======== ====== ====== =======

Sign-off's own figures (``clock_arrival``) give the same shifts within
0.1 ps: 236.8, 175.3 and 141.3 ps on ``clk`` for 1.1 (its ``clocks`` check
alone, run for this) against 241.2, 177.8 and 142.5 ps for 1.2.

The port registers' own mean on ``clk`` moved -5.1 ps at FF (147.4 to
142.3 ps), which the check prints and does not judge, since the port
budgets count from the mean over every register.

The idle-power check of 1.2 (``make recovery-check-idle-power``, its own
frame window, activity and extraction) gives 45.305 mW for the standard
cells under the workload and 2.679 mW in idle, a ratio of 5.9%, against
50.001 mW, 2.735 mW and 5.5% on 1.1.

``routed_1_2.png`` shows the 1.2 layout.

Not checked
===========

The gains of each change were judged on the layout tool's estimate at the
clock tree stage, and only the routed layouts on sign-off's power check.
Glitch power is counted by neither. Sign-off's DRC deck samples 75 of 374
windows. The screening figures of the dropped trials came from the first
layout's activity, not from a run on each trial's own netlist.
