=========================================
The 1.45 GHz grade of release 1.4
=========================================

Release 1.4 is the function of 1.3 at a core clock of 689.6 ps, a new
synthesis and layout on the 1.1 outline and pins, with spare cells (plan,
section Speed grade (release 1.4)). This record gives the budget by class
before and after, each change with its gain, what was tried and dropped, the
SLVT share by unit, the worst paths and the clock tree of the final layout,
the power against 1.3 and the spare cells. Trial slacks are the layout
tool's, on its own estimate or extraction; the final figures are sign-off's
and the closure report's on sign-off's extraction (the whole sign-off run of ``make signoff`` at commit a8c7df9 in the
working build, which passed every check but ``record``, and the release
run in the run record Release 1.4).

Budget by class
===============

Worst setup slack of each class at ``func`` SS, in ps. The 1.3 column is its
closure report at 740.7 ps, the start column that less 51.1 ps, and the 1.4
column the grade's closure report at 689.6 ps.

=========================== ======== ============= ======== ==================================
Class                       1.3      start (grade) 1.4      Fix
=========================== ======== ============= ======== ==================================
register to register        +9.1     about -42     +11.8    high-effort synthesis, repair
other input to register     +26.0    about -25     +17.3    ``m_axis_tready`` chooses between
                                                            two candidate levels (RTL)
register to output          +66.3    about +15     +78.0    none needed
reset synchronisers         +67.3    about +16     +78.0    none needed
depth input to register     +183.7   about +133    +166.2   layout constraints 160 ps inside;
                                                            input buffer's gate off the port
                                                            (RTL)
=========================== ======== ============= ======== ==================================

The 1.4 column counts a clock gate's enable as a register input, which the
1.3 report did not. The other inputs' worst end in 1.4 is such an enable,
``m_axis_tready`` into the output head's gate.

Changes and their gains
=======================

Each step was judged at placement or after the tree, and the kept ones again
routed. Slacks in ps at SS, hold at FF. Cells are the standard cells after
the tree (the first row's, synthesis's count), and SLVT their share.

======================================== ======= ========== ======= ======= ====== ======
Step                                     Placed  After tree Routed  Routed  SLVT   Cells
                                         setup   setup      setup   hold
======================================== ======= ========== ======= ======= ====== ======
1.3 RTL, released synthesis at 689.6 ps  -43.8   not run    not run not run        75,787
synthesis at high effort                 +11.9   -39.6      -35.2   +1.9    13.1%  82,891
RTL change (input buffer, output FIFO)   -6.2    +3.9       +12.6   +7.1    17.0%  83,456
merged gates, power-priced placement     +13.3   +5.7       +10.2   +9.2    13.5%  82,433
spare cells (final flow)                 +12.8   +4.9       +7.8    +6.9    11.4%  85,169
======================================== ======= ========== ======= ======= ====== ======

In the first row 479 ends failed at placement. In the second one end failed
after the tree and routed, and it is the same one.

The one end left after the tree in the second row was
``s_axis_tvalid`` into ``u_input_buffer.clockgate$_10/ENA``, the gate that
synthesis inferred for the beat register. The gate's clock pin sits about
107 ps ahead of the registers that it clocks (177 against 285 ps at SS) and
the large gate that repair chose has a setup time of 116 ps, so with the
layout constraints' 430 ps input delay the path missed by 39.6 ps::

    430.0  714.6 ^ input external delay
    19.8   739.4 ^ input7412/Y (BUFx6f_ASAP7_75t_SL)
    24.3   763.8 ^ u_input_buffer._019_/Y (AND2x4_ASAP7_75t_SL)
     4.4   768.2 ^ u_input_buffer.clockgate$_10/ENA (ICGx8DC_ASAP7_75t_R)
  -116.2   728.6   library setup time
           -39.6   slack (VIOLATED)

After the RTL change the beat register's gate takes the registered ready,
and the end is gone. The same change moved the placed slack from +11.9 to
-6.2 ps on a synthesis whose lane arithmetic is drawn anew, and the tree and
repair took it to +3.9 ps, so the placed figure of one draw is worth little
against the routed one.

The final flow adds 829 spare cells after global placement. They cost
setup only through placement: the placed figure with spares is +12.8 ps and
the routed +7.8 ps, against +10.2 ps without, within the spread of a new
draw.

Tried and dropped
=================

- The released synthesis (medium effort, 11 s) left 479 ends failing at
  placement, worst -43.8 ps in the covariance's pair sums. High effort took
  48 s and met at placement.
- A leakage price of 0.04 in synthesis, against the released 0.1, gave the
  same netlist timing at placement (+11.7 ps) with 16.8% SLVT against 14.9%,
  so the released price stays.
- Placement density 0.80 from 1.2: +13.7 ps placed, +8.3 after the tree,
  but +6.3 ps setup and +4.8 ps hold routed, against +10.2 and +9.2 at the
  released 0.68. With the spare cells the same setting gave sign-off
  +14.8 ps setup and +2.6 ps hold at FF (run ``grade_try``), against
  +11.9 and +8.3 at 0.68. Dropped for the hold margin.
- Registers held at ``SDFHx2`` or smaller, as in 1.2, on top of density
  0.80: -0.5 ps setup routed, with 17.0% SLVT. Dropped.
- Giving spare setup slack back to power (1.2's step) was not run, because
  the grade has none to spare (review row 59).

SLVT share by unit
==================

Standard cells of the final layout without the spares, by the unit that
holds them, against the plan's budget. Cells at the top are the clock tree,
hold and repair buffers and the port buffers.

=========================== ====== ====== ======= =======
Unit                        Cells  SLVT   Share   Budget
=========================== ====== ====== ======= =======
covariance                  18,670 2,664  14.3%   26%
plane fit                   10,935 1,250  11.4%   26%
classifier                  9,952  1,069  10.7%   26%
cluster and snap            4,919  432    8.8%    20%
lane, the rest              1,023  48     4.7%    10%
ray interpolator            4,357  899    20.6%   35%
back-projection             2,115  246    11.6%   35%
line buffer, output, input, 13,752 71     0.5%    5%
register port, resets
clock tree, hold, repair,   19,446 3,035  15.6%   30%
top
whole block                 85,169 9,714  11.4%   28%
=========================== ====== ====== ======= =======

The 829 spare cells are LVT, and with them the share is 11.3%.

Worst paths by class
====================

The grade's closure report (``make grade-closure-report``) on sign-off's
extraction of the final layout, worst slack of each class in ps. In
``shift`` the stream and AHB ports have a 7,000 ps bound and no hold check.
A clock gate's enable counts as a register input.

==================== ============= =============== ============= =============
Class                func SS setup shift SS setup  func FF hold  shift FF hold
==================== ============= =============== ============= =============
depth input          166.2         6809.9          8.4           none
other input          17.3          389.7           8.5           8.0
register to output   78.0          6369.0          36.8          59.2
register to register 11.8          8697.4          8.7           8.7
register to SRAM     271.1         9581.5          9.8           9.8
SRAM to register     358.0         9668.4          166.1         166.1
clk and hclk         283.9         283.9           none          none
reset synchronisers  78.0          6661.0          28.9          28.9
==================== ============= =============== ============= =============

The worst ends at ``func`` SS:

==================== ===== =========================================================================
Class                Slack Path
==================== ===== =========================================================================
register to register 11.8  ``u_line_buffer.window_middle[1][0]`` to the covariance's ``overflow_1``
other input          17.3  ``m_axis_tready`` to ``u_output.clockgate$_276/ENA`` (the head's gate)
other input          22.8  ``m_axis_tready`` to ``u_output.head_flags[8]``
register to output   78.0  ``u_core_reset_clk.reset_stage2`` to ``m_axis_tvalid``
depth input          166.2 ``s_axis_tdata[16]`` to ``u_input_buffer.entry_data[16]``
==================== ===== =========================================================================

``m_axis_tready`` no longer reaches the level counter among the five worst
ends of its class. The register-to-register worst end is the same path as
in 1.3, at +11.8 ps against +9.1 ps there at a period 51.1 ps longer.

Clock tree
==========

Insertion delay from the clock port to the registers' clock pins, in ps,
from the closure report. The port registers are those that capture inputs
or launch outputs.

====== ======== ===== ===== ===== ============== ================
Clock  Corner   Min   Mean  Max   Port regs mean Port regs skew
====== ======== ===== ===== ===== ============== ================
clk    SS       224.5 236.8 257.9 237.0          12.2
clk    TT       165.0 174.6 187.3 175.8          9.5
clk    FF       131.0 140.2 152.2 141.8          8.8
hclk   SS       120.8 122.2 124.8 122.3          3.9
hclk   TT       88.8  90.0  92.6  90.2           3.8
hclk   FF       70.6  72.6  75.3  72.8           4.7
====== ======== ===== ===== ===== ============== ================

The ``clk`` tree has 667 buffers (355 ``BUFx8``, 190 ``BUFx12``, 68
``BUFx16f``, 50 ``BUFx4`` and 4 ``BUFx24``) and ``hclk``'s 33. The seven
root gates sit at the die centre but for the classifier table's gate of
1.3, which stands by its registers (10.9, 59.3 um). The SRAMs' gates are
clocked from 238.0 to 251.4 ps at SS, within the registers' spread.
Sign-off's clocks check passed with a clock skew of 33.6 ps, a port skew of
20.1 ps and a clock slew of 28.1 ps.

Power against 1.3
=================

Sign-off's power check of 1.4 with 1.1's settings (typical corner, each
SRAM at its Liberty power plus 1.5 mW, the workload run's activity), against
the same check of 1.3. The 1.3 power goals belong to the 1.35 GHz part and
are not goals of the grade.

=============================== ========== ==========
Figure                          1.3        1.4
=============================== ========== ==========
``power_mw``                    78.574     85.248
``macro_power_mw``              36.784     37.542
standard cells                  41.790     47.706
``clock_power_mw``              6.959      8.154
``sequential_power_mw``         17.441     20.478
``combinational_power_mw``      17.391     19.074
``leakage_power_mw``            2.165      2.208
``workload_ns``                 240,283.45 224,445.84
``workload_energy_nj``          18,880     19,134
=============================== ========== ==========

``scripts/power_split.py`` splits the standard cells' change of +5.916 mW
by cause, from the two power reports by instance. Every dynamic figure of
1.3 is first scaled by the clock, 740.7 / 689.6.

======================================================= =======
Cause                                                   mW
======================================================= =======
clock frequency: 1.3's dynamic power at 1.45 GHz        +3.089
Vt mix: leakage of the design's cells                   +0.042
clock tree and gates, beyond the frequency (the spare    +0.680
flops' tree among it)
sizing and logic, beyond the frequency                  +1.944
spare cells themselves                                  +0.160
total                                                   +5.916
======================================================= =======

The frequency explains half. Most of the rest is sizing. The grade's netlist
is built for speed at high effort and repaired to a period 51.1 ps shorter,
and it gives nothing back to power as 1.2 did, so its cells are larger and
its wires longer: 13,232 um2 of cells and 529,676 um of wire against
12,916 um2 and 496,271 um in 1.3. The SRAMs draw 0.758 mW more, from
their clock edges at the higher rate. Leakage hardly moves, because the
SLVT share rose only from 7.6% to 11.4%.

Spare cells
===========

``grade/flow/spare_cells.tcl`` adds the spares right after the incremental
global placement, before repair and legalisation, from the settings in
``grade/flow/settings_spares.tcl``. The placement log of the final flow::

    Spares: 53 clusters (35 dense) at 25.0 um, inv2 141, buf2 53, nand2 106,
    nor2 106, aoi21 53, oai21 53, aoi22 35, oai22 35, xor2 53, sdfh 88,
    tielo 53, tiehi 53, 829 cells, 1.07% of 77678 placed standard cells

The 829 spares are 0.96% of the final 85,998 standard cells. Each grid cell
of 25 um whose rows cover a quarter of it gets a cluster at the point of its
rows nearest its centre, so clusters in the SRAM channels stand in the
channel. A grid cell where the lane or the register port holds half of the
cells takes the larger mix. Every spare input is tied to the cluster's tie
cells (NOR and OAI inputs high, the rest low, where each leaks least), the
outputs are open, and the spare flops' clock pins are on ``clk``. The
combinational spares and the tie cells are ``dont_touch``. The flops are
not, since the tree builder stops on a ``dont_touch`` flop.

Their cost in the trials: the ``clk`` tree grew from 488 to 621 buffers and
from 25.0 to 27.4 mm of wire with the spare flops, and to 453 buffers
without them. Timing moved within a new draw's spread. The checks on the
final layout:

- ``make grade-check-spares``: every spare approved, tied, unloaded,
  clocked from ``clk``, out of the chains, and every grid cell with rows
  holds one::

      SPARE CHECK PASSED

- ``make grade-check-vt`` counts them apart::

      SLVT 9714 of 85169 standard cells (11.4%, limit 28%)
      spares 829 (AOI21x1 53, AOI22x1 35, BUFx2 53, INVx2 141, NAND2x1 106,
      NOR2x1 106, OAI21x1 53, OAI22x1 35, SDFHx1 88, TIEHIx1 53, TIELOx1 53,
      XOR2x1 53), 0.96% of 85998 standard cells with them, SLVT 11.3% with them

- ``make grade-check-scan-check`` shifts all 17 chains and leaves the 88
  spare flops out of its count of flops off every chain.
- ``make check-spares-fails`` shows the check failing on a cut cluster with
  six faults.

The integration notes give the cluster map.

Layout
======

``routed_1_4.png`` (``make grade-picture``) shows the routed grade: the SRAM
rows along the north and south edges as released, the lane in the band
between them, and the spare clusters among the cells.

What was not checked
====================

- The power, drop and SRAM paths rest on the SRAMs' typical-only view and
  are estimates. Glitch power is not counted, since the activity comes from
  a run without cell delays.
- Sign-off's DRC samples windows of the die, as in every release.
- The spare cells were checked for their connections and place, not used:
  no metal-only change was made, and the script for one is a later job.
- Mutant 94 of the control draw survives in the new level logic. It holds
  bit 5 of the level at 0, which the level never reaches (at most 27), so
  it is equivalent in every reachable state, but the sign-off command did
  not prove it (``eco/bench.rst``, section Release 1.4).
- Sign-off's ``rtl`` check rests 2,876 of 42,449 compare points on random
  cycles rather than a full proof; the project's equivalence check proves
  the final netlist against the grade's RTL in full.
- LANES 2 and 3 were simulated but not laid out.
