=====================================
Metal-only change of release 1.5
=====================================

Release 1.5 is release 1.4 with two small changes of the specification
(flag-only mode at MIN_SUPPORT 15, and the REVISION register at 0x024),
built from 1.4's spare cells with every base layer kept (plan, section
Metal-only change (release 1.5)). This record gives the change list and the
spares that it used, the trials of the change stage, the masks that changed,
the timing, clock arrival and power against 1.4, and the proofs. Sign-off
figures come from the whole run of ``make metal-signoff`` with ``--record``
at commit e6feb3b in the working build (with uncommitted changes to
documents and the picture target only), and class figures from the
closure reports of 1.4 and 1.5 on sign-off's own extraction.

Change list
===========

``metal/change_list.txt`` gives the change at registers and ports (which
the 1.5 synthesis netlist takes) and as 14 spare gates with their nets. Four
existing pins move to new nets: pin A of the select gate ``_19087_`` in the
classifier's output stage, and the inputs of the output buffers of
``ahb_hrdata`` bits 0, 2 and 8.

Spares used, with their places and the distance from each to the nearest
pin of the furthest net that it joins (Manhattan, cell centres):

=============== ======================== ======== ============= =========
Gate            Spare                    Kind     Place (um)    Reach (um)
=============== ======================== ======== ============= =========
flag_low        ``spare_c08_03_nor2_1``  NOR2     (209.7, 89.2) 25.4
flag_high       ``spare_c08_03_nor2_2``  NOR2     (208.7, 89.0) 23.7
flag_only_n     ``spare_c08_03_nand2_1`` NAND2    (207.1, 89.2) 2.5
flag_only       ``spare_c08_03_inv2_1``  INV      (208.8, 89.2) 1.9
depth_select    ``spare_c08_03_aoi21_1`` AOI21    (210.4, 89.5) 12.5
index_9_high    ``spare_c01_01_nor2_1``  NOR2     (39.9, 45.0)  30.1
not_index_9     ``spare_c01_01_nand2_1`` NAND2    (39.3, 45.0)  13.6
revision_read   ``spare_c01_01_nor2_2``  NOR2     (40.4, 45.0)  26.9
read_data_0_n   ``spare_c00_00_nor2_1``  NOR2     (21.1, 14.4)  19.7
read_data_0     ``spare_c00_00_inv2_1``  INV      (20.5, 15.3)  19.7
read_data_2_n   ``spare_c00_00_nor2_2``  NOR2     (20.8, 14.4)  19.5
read_data_2     ``spare_c00_00_inv2_2``  INV      (20.7, 15.3)  19.0
read_data_8_n   ``spare_c00_01_nor2_1``  NOR2     (13.8, 45.2)  26.9
read_data_8     ``spare_c00_01_inv2_1``  INV      (13.5, 45.2)  26.9
=============== ======================== ======== ============= =========

815 spares are left, none of them changed: 137 inverters, 53 buffers, 104
NAND2, 99 NOR2, 52 AOI21, 53 OAI21, 35 AOI22, 35 OAI22, 53 XOR2, 88 scan
flops and a tie-low and a tie-high cell in each of the 53 clusters. Cluster
(8, 3) keeps 12 of its 17 cells, (1, 1) 10 of 13, (0, 0) 9 of 13 and (0, 1)
11 of 13 (counts with the two ties), and every other cluster is whole.

Nets. The stage made 14 new nets, rerouted 12 whose pins changed (the tie
nets of the four clusters, whose released pins had to lose their wire, and
the old nets of the four moved pins) and branched 13 that gained a pin. Its
log gives the wire of those nets by layer, in um and vias:

========= ======== ========
Layer     Before   After
========= ======== ========
M2        36.7     65.1
M3        52.0     98.4
M4        114.3    284.8
M5        45.4     158.1
M6        143.2    143.2
M7        11.8     11.8
VIA12     176      187
VIA23     157      190
VIA34     44       103
VIA45     28       63
VIA56     18       18
VIA67     6        6
========= ======== ========

Trials of the change stage
==========================

Each trial ran the stage on a copy of the 1.4 final database and routed
with 0 router markers and no wiring fault. They differ in which masks
moved.

======================================== ======================================================
Trial                                    Result
======================================== ======================================================
1: every edit inside the incremental     the global router took the wire off 11 touched nets
global route, new and rerouted nets on   and routed them anew: M6 +49 um, M7 -10 um on the
M2 to M5                                 touched nets
2: pins of existing nets joined after    the lane's four nets kept every M6 and M7 shape; the
the global route                         register port's nets grew 56 um of M6
3: as 2, every touched net on M2 to M5   the nets with M6 and M7 wire were routed anew below
                                         it: all their 150 um of M6 and 25 um of M7 gone
4: as 2, gained nets that lie on M2 to   M7 kept; M6 grew on the two AO32 outputs that the
M5 held there; REVISION bits moved to    OAI21 gates tapped, which run on M6 and M7
clusters nearer their sources
5 (kept): as 4, REVISION bits taken      M6, M7, V5 and V6 unchanged; 14 spares
from the nets ahead of their output
buffers through a NOR2 and an inverter
======================================== ======================================================

Trial 5 is the stage as committed. Setup at SS on the layout tool's
extraction was +88.4 ps at ``out_depth[0]`` (1.4: +87.7), +116.8 ps on the
new path from the MIN_SUPPORT copies, +146.2 ps from ``snap_found_pipe[5]``,
and +332.6 ps at ``ahb_hrdata[0]`` on ``hclk`` (1.4: +487.4).

Masks
=====

``make metal-check-layers`` compares the 1.4 and 1.5 GDS, shape by shape
and then as flattened, merged masks for each layer whose shapes differ:

======== ========= ========= ======== ====== ============ =========================
Layer    Shapes    Shapes    Removed  Added  Mask XOR     State
         before    after                     (um2)
======== ========= ========= ======== ====== ============ =========================
M1       286,924   286,935   46       57     0.000        shapes moved, mask same
V1       2,722,287 2,722,298 46       57     0.033        changed
M2       979,997   980,053   174      218    0.908        changed
V2       386,111   386,144   49       82     0.042        changed
M3       772,447   772,585   102      240    1.182        changed
V3       146,268   146,327   8        67     0.032        changed
M4       303,608   303,751   19       162    4.418        changed
V4       98,350    98,385    2        37     0.022        changed
M5       153,243   153,295   4        56     2.991        changed
V5 to V8 as 1.4    as 1.4    0        0      0            same
M6 to M9 as 1.4    as 1.4    0        0      0            same
======== ========= ========= ======== ====== ============ =========================

Eight masks change (M2 to M5, V1 to V4). The top cell's M1 shapes change
because each via onto a spare's pin has its own M1 pad, but every pad lies
inside the cell's pin, so the M1 mask is unchanged. The library cells are
all in place (455,723 placements before and after, 248 cell definitions
equal). Sign-off's frozen check holds M6 to M9 and V5 to V8 and found no
change. Given M1 too, it failed with 31 changes, every one a new or removed
via onto M1, so M1 is held by the mask comparison alone.

========= ============ ============
Figure    1.4          1.5
========= ============ ============
wire, M2  78,237 um    78,265 um
wire, M3  139,004 um   139,050 um
wire, M4  101,172 um   101,342 um
wire, M5  85,675 um    85,787 um
wire, M6  82,918 um    82,918 um
wire, M7  42,671 um    42,671 um
vias      810,961      811,099
========= ============ ============

Timing against 1.4
==================

Worst slack of each class on the closure reports, in ps (setup at SS, hold
at FF):

============================= ======= ======= ======= =======
Class                         1.4     1.5     1.4     1.5
                              func    func    shift   shift
============================= ======= ======= ======= =======
register to register, setup   +11.8   +11.9   +8697   +8650
register to register, hold    +8.7    +8.7    +8.7    +8.7
other input, setup            +17.3   +16.3   +389.7  +389.7
other input, hold             +8.4    +8.7    +8.0    +8.3
depth input, setup            +166.2  +165.2  n/a     n/a
depth input, hold             +8.4    +8.7    n/a     n/a
register to output, setup     +78.0   +77.1   +6369   +6256
register to output, hold      +36.8   +37.1   +59.2   +59.5
register to SRAM, hold        +9.8    +9.8    +9.8    +9.8
crossings, setup              +283.9  +283.9  +283.9  +283.9
============================= ======= ======= ======= =======

At sign-off, setup at SS is +11.9 ps (1.4: +11.9) and hold at FF +8.5 ps
in ``func`` and +8.0 ps in ``shift`` (1.4: +8.7 and +8.3). Sign-off's
frozen check found 0 cells added, removed, resized or moved and 36 nets
rerouted.

Clock arrival
=============

The clock tree is 1.4's, cell for cell and place for place (sign-off's
frozen ``clock_tree``). ``make metal-check-arrival`` holds each clock's mean
arrival at the registers within 1 ps of 1.4's:

========= ======== ========= ========= =======
Clock     Corner   1.4 (ps)  1.5 (ps)  Shift
========= ======== ========= ========= =======
``clk``   SS       236.8     236.9     +0.1
``clk``   TT       174.6     174.6     +0.0
``clk``   FF       140.2     140.3     +0.1
``hclk``  SS       122.2     122.3     +0.1
``hclk``  TT       90.0      90.0      +0.0
``hclk``  FF       72.6      72.6      +0.0
========= ======== ========= ========= =======

``make metal-check-interface`` corrects each port class's slack by that
shift and holds it to 1.4's; all classes pass, with output hold at FF
37.2 ps against at least 31.8.

Power
=====

Sign-off's power check at the workload with 1.4's settings (typical
corner, each SRAM at its Liberty power plus 1.5 mW):

================== =========== =========== ==========
Figure             1.4         1.5         Change
================== =========== =========== ==========
total              85.248 mW   85.246 mW   -0.002 mW
standard cells     47.706 mW   47.705 mW   -0.001 mW
SRAMs              37.541 mW   37.541 mW   0.000 mW
workload run       224,446 ns  224,453 ns  +7 ns
================== =========== =========== ==========

No change reaches 0.1 mW. The workload runs at MIN_SUPPORT 2 and never
reads REVISION, so the new gates hardly switch, and the change adds 58 fF
of wire capacitance (77.742 to 77.800 pF at TT), mostly on the tie nets, the
MIN_SUPPORT copies and the register port's nets, which switch rarely. The workload run is 7 ns
longer because the 1.5 bench reads REVISION after its first reset, which
moves later register traffic; the frame itself takes 308,364 cycles in both.

The idle check gives 3.204 mW in idle against 51.075 mW of standard-cell
power under the workload on its own window, 6.3% (1.4: 3.20 mW, 6.3%).

Proofs
======

============================================= ======= ================================
Proof                                         Time    Result
============================================= ======= ================================
1.5 layout against the 1.5 synthesis netlist  4 s     equivalent, register by register
1.5 synthesis netlist against the bridge      5 s     equivalent, register by register
bridge against the 1.5 RTL, bridge's hints    45 s    equivalent
1.5 against 1.4 under the two conditions      4 s     equivalent, register by register
1.5 synthesis netlist against the 1.5 RTL     1,362 s no answer: the 19 changed points
with 1.4's hints                                      undecided, then no register
                                                      relation found
layout of a wrong change list against the     4 s     not equivalent
1.5 synthesis netlist, and against 1.4
============================================= ======= ================================

The bridge is the 1.5 RTL synthesised with every operator built as 1.4's
synthesis built it (289 of 289), from a second run of the grade's synthesis
whose netlist is 1.4's byte for byte. It serves only the proof. The wrong
change list puts the depth select's input B on ``unclassified_pipe[5]``'s
QN instead of its inverse, which changes the output for every MIN_SUPPORT.

Pictures
========

``placed_1_5.png`` is the 1.5 placement with each unit in its own colour
(line buffer blue, ray interpolator green, back-projection and input
orange, the lane's covariance purple, plane fit red, classifier teal and
cluster stage ochre, the output stage olive, the register port pink, other
cells grey, SRAMs dark grey), the spare cells black and the used spares red.
``placed_1_4.png`` is the same view of 1.4. ``changed_1_5_lane.png`` and
``changed_1_5_registers.png`` show the two changed regions with the new
nets in blue. All four are drawn by ``make metal-picture``.

Not checked
===========

- Trials 1 to 4 were not timed; the masks that they changed decided
  between them.
- The proof with 1.4's hints alone did not end (19 points undecided), so the
  synthesis netlist is proved against the RTL through the bridge.
- M1 is held by the mask comparison, not by sign-off's frozen check, which
  counts every via onto a cell pin as an M1 change.
- Flag only and REVISION are laid out for one lane; lanes 2 and 3 are
  checked in RTL only.
- The static drop, power and the SRAM paths rest on the SRAMs' typical-only
  view, as in 1.4, and glitch power is not counted.
