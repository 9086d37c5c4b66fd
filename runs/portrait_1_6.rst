======================================
Portrait derivative of release 1.6
======================================

Release 1.6 is the function of release 1.5 with REVISION 0x106, synthesised
anew at 740.7 ps and laid out on a portrait outline for a second SoC (plan,
section Portrait derivative (release 1.6)). This record gives the outline's
derivation, the floorplan trials and what each showed at placement and after
routing, the final layout's congestion, paths, clock trees, drop and power
against 1.3, the spare cells, the change-stage test and the FIFO proof.
Sign-off figures come from the whole run of the sign-off command with
``--record`` at commit 3d703e1 in the working build, and class and clock
figures from the 1.6 closure report on sign-off's own extraction. Placement
figures are the layout tool's estimates at SS.

Outline
=======

Synthesis of the 1.6 RTL with the released script at 740.7 ps gave 75,859
standard cells of 11,056.3 um2 (their LEF area; 22,063.9 um2 with the SRAMs
in the synthesis report, which counts Liberty areas), 15.9% SLVT, with a
worst slack of -135.7 ps by ideal clocks and fan-out wires. With 16 SRAMs at
702.24 um2 the core at 63% needs 35,384 um2. The floorplan solves
(W - 4.32)(1.3 W - 4.32) = 35,384 for the die width W and rounds to whole
sites and rows::

    Outline: cells 11056.3 um2, 16 macros, core 164.484 x 215.190 um,
    die 168.804 x 219.510 um (height to width 1.3004), starting utilisation 62.98%

Floorplan trials
================

Each trial ran from synthesis to placement with scan flops, clock gates, OCV
and uncertainty, and was read at placement. Wire length is the report
stage's global route of the placed design. IR is the layout tool's placed
estimate, with each SRAM at its Liberty power plus 1.5 mW and no workload
activity, which reads several times sign-off's figure.

=============================================== ======== ========= ======= ============
Trial                                           Placed   Cell area Wire    IR VDD / VSS
                                                setup    (um2)     (mm)    estimate
=============================================== ======== ========= ======= ============
A: corner blocks (grid NW, row sets NE, SE,     +22.4    12,511    660.4   5.4% / 2.5%
SW), pairs 0.96 um apart, waist at mid-height
B: as A, grid and row set 2 swapped             +29.5    12,727    665.7   4.1% / 2.4%
C: line buffer in the north corners, grid       +20.8    12,612    652.2   1.8% / 1.9%
split SW and SE
D: as C, output stage held to the south edge    -87.5    12,591    664.8   5.5% / 2.6%
E: line buffer in the north corners, grid in    +21.7    12,624    638.6   5.9% / 4.7%
the south-east
F: as E, M5 straps at 2.7 um (kept)             +21.3    12,624    639.5   2.9% / 2.3%
=============================================== ======== ========= ======= ============

Before A, the first trial abutted the two pairs of each block. It routed
with 12 router violations, all at the corners where the pairs meet: the
access to the lowest pin of the upper macro broke M4 spacing to the lower
macro's supply stripe and shorted to VSS, and extraction then refused the
layout. A gap of 0.96 um (20 M4 tracks, too narrow for a row) cleared them
all. The same trial's grid log warned that the rails just outside the
blocks met the M5 straps where those end (PDN-0257, 8 rails); cutting rows
0.6 um above and below the macros instead of 0.5 um cleared the warning.

A routed clean at +17.7 ps setup and +7.2 ps hold at FF on the layout tool's
extraction, but its line buffer is spread over three corners, and the lane
ran north to the plane fit and south again. B gained 7 ps at placement at
1.7% more area and 0.8% more wire, and moved the grid away from the input,
so it was dropped. C put the twelve line-buffer SRAMs beside the input, cut
the wire by 1.2% and kept the classifier in one group, but left the grid's
two pairs 100 um apart. D then held the output stage to the south edge
between them, and the ray interpolator's column FIFO, whose reads come from
both pairs, missed by 87.5 ps (``fetch_odd_column[3]`` to
``column_fifo[3][19]``), so the output stage is left to the placer. E gave
the shortest wire, 3.3% under A, with the output stage above the south pins
and the plane fit on the open west side, and F fixed its drop estimate.

The estimate's worst spot in A, E and F is always the grid block's channel,
where the ray interpolator's registers pack (53% of the channel's rows) and
the rows end up to 5 um from the last M5 strap at 5.4 um. M5 at 2.7 um halves
that distance and brought the estimate from 5.9% to 2.9%, for 0.9 points of
M5 usage and one more congestion marker at placement (4 against 3).

F routed clean at +21.8 ps setup and +9.4 ps hold at FF on the layout tool's
extraction, but sign-off's extraction gave the depth inputs +119.0 ps against
the 150 ps that they need. The flow had taken 1.0's layout constraints,
which time the depth inputs at their bare 270 ps. With 1.2's constraints,
which add 160 ps to their input delay for every repair, the same floorplan
routed at +15.1 ps setup and +9.1 ps hold at FF (layout tool's extraction),
and the depth inputs have +189.9 ps on sign-off's extraction.

=================================== ============ ============ ==============
Run (routed, 8_eco)                 Setup, SS    Hold, FF     Depth inputs
=================================== ============ ============ ==============
A, 1.0's constraints                +17.7        +7.2         not read
F, 1.0's constraints                +21.8        +9.4         +119.0 (1)
F, 1.2's constraints (final)        +15.1        +9.1         +189.9 (1)
=================================== ============ ============ ==============

Slacks in ps on the layout tool's extraction, (1) on sign-off's extraction
in the closure report. The worst depth-input path on F with 1.0's
constraints was ``s_axis_tvalid`` into ``u_input_buffer.ready``, eight cells
through the acceptance logic, with the ready register clocked 42.7 ps ahead
of the port budget's reference pin.

Congestion at global route
==========================

The final layout's first global route::

    Layer   Resource   Demand   Usage
    M2      525352     89010    16.94%
    M3      838815     262955   31.35%
    M4      655055     173444   26.48%
    M5      804027     96486    12.00%
    M6      716198     155095   21.66%
    M7      687154     116432   16.94%
    GRT-9010: 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    GRT-9011: Tightest area (133.4, 212.0) (135.7, 214.3) um: 106% of what detailed routing can fill

No gcell edge is over its tracks. One M6 edge is one track over the
capacity that the layer adjustment leaves for global routing, at the
north-west block's pin edge (32.5, 167.0) um. The tightest gcells are the
north-east block's pin edge, where the line buffer's and the back-
projection's registers meet the ray interpolator's queue. Detailed routing
ended with 0 violations, and the global route gives 663.5 mm of wire,
against 649.6 mm for 1.3.

Timing by class
===============

Worst slack of each class in ps (closure report, layout tool's timer on
sign-off's extraction). Setup at SS and TT, hold at FF. Shift mode times
the stream and register ports as bounded paths at 10 ns.

==================================== ========= ========= ========= ========= =========
Class                                SS func   SS shift  TT func   FF func   FF shift
==================================== ========= ========= ========= ========= =========
register to register                 +19.9     +8,642    +14.6     +8.9      +8.9
input port to register               +47.4     +404.9    +16.9     +10.1     +9.0
depth input to register              +189.9    +6,785    +31.1     +20.3     n/a
register to output port              +96.5     +6,330    +61.6     +43.9     +43.1
register to SRAM                     +284.4    +9,544    +40.2     +12.7     +12.7
SRAM to register                     +402.6    +9,662    +151.2    +157.7    +157.7
between ``clk`` and ``hclk``         +275.8    +275.8    n/a       n/a       n/a
from the reset synchronisers         +81.9     +6,615    +47.9     +36.2     +36.2
==================================== ========= ========= ========= ========= =========

The worst setup path at SS is ``u_line_buffer.window_middle[1][0]`` to the
covariance's ``overflow_1``, 24 cells, as in 1.3 and 1.4. The worst hold at
FF is a scan link inside the output FIFO. Sign-off's own timer gives +20.6 ps
setup and +8.9 ps (func and shift at FF) hold over all modes and corners.

Clock trees
===========

Mean arrival of the rising edge at the registers, closure report on
sign-off's extraction, in ps:

========= ======= ======= ========= ========== ============ =========
Clock     Corner  Min     Mean      Max        Port regs    Port skew
========= ======= ======= ========= ========== ============ =========
``clk``   SS      264.4   282.4     296.8      285.7        22.2
``clk``   TT      199.5   214.1     226.2      217.6        18.0
``clk``   FF      162.5   175.8     186.8      179.1        20.2
``hclk``  SS      128.4   129.6     131.9      129.6        3.5
``hclk``  TT      96.9    98.1      99.7       98.1         2.7
``hclk``  FF      79.3    80.5      81.7       80.6         2.4
========= ======= ======= ========= ========== ============ =========

At SS the gated subtrees' means spread over 9.0 ps (279.6 ps for the lane to
288.5 ps for the grid word's gate), and the SRAM clock pins arrive at 271.6
to 290.5 ps, inside the registers' spread. 83 ``clk`` and 5 ``hclk`` clock
pins, those of the spare flops behind their closed gates, carry no edge in
the layout tool's timer. The clock-tree slew check reads the slew at every
pin of both trees: the worst is 66.1 ps at SS (shift) and 53.5 ps at FF,
against 74 ps.

Static drop
===========

Sign-off's IR check, with ideal supplies at the 15 VDD and 15 VSS straps on
M9 and each SRAM at its Liberty power plus 1.5 mW::

    VDD  Worstcase IR drop: 4.08e-03 V   Percentage drop: 0.58 %
    VSS  Worstcase IR drop: 3.44e-03 V   Percentage drop: 0.49 %

Both are inside the block's share of 1% of the specification's 3%. The
placed estimate of the same floorplan read 2.9% and 2.3%.

Power against 1.3
=================

Sign-off's power check with 1.3's settings (typical corner, each SRAM at its
Liberty power plus 1.5 mW, the workload run's activity), against the same
check of 1.3 run again at this commit, which gave 1.3's recorded 78.574 mW:

=============================== ========== ==========
Figure                          1.3        1.6
=============================== ========== ==========
``power_mw``                    78.574     80.280
SRAMs                           36.784     36.785
standard cells                  41.790     43.495
=============================== ========== ==========

``scripts/power_split.py`` splits the standard cells' change of +1.705 mW by
cause, from the two power reports by instance. Both run at 740.7 ps, so no
part is the clock frequency. The units whose RTL 1.4 changed (the input
buffer and the output stage) are counted apart. 1.5's additions are a few
gates in the classifier and the register port and stay with the other
logic.

=============================================== =======
Cause                                           mW
=============================================== =======
sizing: internal and leakage power of the logic +0.982
clock tree and gates                            +0.632
wire and pins: switching power of the logic     +0.090
spare cells                                     +0.002
units whose RTL 1.4 changed                     -0.000
total                                           +1.705
=============================================== =======

Most of the change is sizing and the tree. 1.3 is 1.2's layout, whose flow
gave setup slack back to smaller cells and capped register sizes; 1.6 runs
the grade's flow, which does neither, so its cells are larger (13,123 um2
against 12,916 um2). Its clock tree starts from the west edge and spans a
taller die. The wire hardly moves although the routed length is 2% longer,
and the spare cells draw 0.002 mW, since their flops stand behind closed
gates (0.160 mW in 1.4 and 1.5).

Spare cells
===========

The spare stage adds 824 cells after the incremental global placement::

    Spares: gate of clk at (72.4, 116.4) um for 83 flops
    Spares: gate of hclk at (78.9, 59.4) um for 5 flops
    Spares: 52 clusters (36 dense, 3 on hclk) at 25.0 um, inv2 140, buf2 52, nand2 104,
    nor2 104, aoi21 52, oai21 52, aoi22 36, oai22 36, xor2 52, sdfh 88, tielo 52, tiehi 52,
    2 gates with their ties, 824 cells, 1.04% of 78968 placed standard cells

The integration notes give the cluster map. Repair resized the clock
gates, which are not ``dont_touch``, to ICGx3 (``clk``) and ICGx8DC
(``hclk``). ``make portrait-check-spares`` finds every spare flop behind its
clock's gate, each gate clocked from its port with its enable and test
enable on a tie-low cell, and 83 flops on ``clk`` and 5 on ``hclk``. Its
failing case, a copy with one spare flop on the ``clk`` net, fails on that
flop alone.

Change-stage test
=================

``tests/cases/portrait_change/change_list.txt`` adds one ``hclk`` register,
``probe``, that loads bit 0 of the AHB write data on every register write,
on ``spare_c03_02_sdfh_1`` behind the opened ``hclk`` spare gate, with a
spare inverter of the same cluster driving the gate's enable from the
register port's write strobe. The stage on a copy of the final database::

    Metal change: probe spare_c03_02_sdfh_1 is clocked by spare_gate_hclk on spare_gate_hclk_gclk
    Metal change: 3 spares used, 2 nets made, 2 rerouted, 2 branched
    Metal change: 0 wiring faults

Sign-off's routing, LVS, slack and clock checks on the changed layout, in
the release checkout's ``make signoff``::

    PASS  lvs          7 of 7 items passed, 167 s
    PASS  slack        36 of 36 items passed, 461 s
    PASS  routing      6 of 6 items passed, 546 s
    PASS  clocks       16 of 16 items passed, 865 s
    figures: wire_length_um=5.0926e+05 period_ns=0.7407 setup_slack_ns=0.02056 hold_slack_ns=0.008732

The opened ``hclk`` branch is timed there and leaves setup as in 1.6 and hold
0.2 ps lower. The proof of the changed layout against the netlist that the
list gives passed in 8 s (``layouts exit 0``), and the same list with the
gate's enable left tied gave ``layouts exit 1 ... NOT-EQUIVALENT`` at the
probe's flop in 20 s. The proof pairs registers by name and drops a register
that nothing reads and that has no partner, so the list's netlist gives the
probe its spare's instance name, and the synthesis-netlist script requires
one gate line of that name on a spare flop. The stage and the script refuse
a list that names a spare flop's clock pin or leaves the register without
its gate line (``make portrait-change-list-fails``), and sign-off's routing
and LVS checks refuse a copy of the changed layout whose probe lists its D
pin on the cluster's tie net (``make portrait-change-layout-check-fails``).

Output FIFO level
=================

The output FIFO holds 28 beats, the port register as its head and 27
entries counted by ``level``. ``make portrait-check-fifo`` proves with
SymbiYosys, by k-induction on z3 (depth 20, closing at about eight steps),
that ``level`` never exceeds 27 in any reachable state of the 1.6 RTL at one
lane. The harness is the whole top, reset for four cycles and then driven
with any stream input, any ``m_axis_tready``, any register traffic and any
later reset. The proof rests on one counting invariant: four times the 28
beats of room cover four times every credit held plus every pixel still owed
to a credited beat, with lemmas that tie the input stage's counters and the
lane's valid pipe to that count. Clock gates become register enables, and
the register port's snapshot acknowledge, the grid word, ``ray_valid`` and
the lanes' depths and classes are cut free, which only adds runs. The one
assumption is a legal frame size in the snapshot, which the register port's
write clamps give after ``hresetn``. Mutant 94 (bit 5 of ``level`` held at 0
in the held-head candidate) is settled by an assertion of that candidate's
value in every reachable state and by a miter of the mutated output stage
against the design under the proved invariants. The proof takes 54 s. A copy
with 29 credits fails it at reset with a counterexample at the room
invariant (``make portrait-check-fifo-fails``).

Pictures
========

``runs/routed_1_6.png`` is the routed layout, and ``runs/placed_1_6.png``
the placement with the units in colour and the spare cells black (``make
portrait-picture``).

What was not checked
====================

- The FIFO proof covers one lane. LANES 2 and 3 are checked by the bench
  only, and the layout is at one lane.
- The spare flops' gated branches are not timed in 1.6 itself, since their
  gates are closed. The change test times one opened ``hclk`` branch.
- The drop, power and SRAM timing rest on the SRAMs' typical-only view and
  are estimates, and glitch power is left out of the activity.
- The FIFO proof's failing case stops at the room invariant, eight cycles
  after reset, and does not trace the level reaching 28.
