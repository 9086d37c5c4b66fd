=================
Integration notes
=================

``teesta_fpf`` is a flat hard block on ASAP7 for the perception SoC. The die is
219.132 x 169.56 um, with the core 2.16 um inside each edge, and it holds 16
``fakeram_256x64`` SRAMs among about 85,000 placed cells. The core clock
``clk`` runs at 740.7 ps (689.6 ps in the 1.45 GHz grade of release 1.4) and
the fabric clock ``hclk`` at 2.5 ns, and the two are asynchronous. Ports, registers and resets are specified in the interface
specification (Teesta-FPF interface). This page gives what chip integration
needs beyond it. Unless a table says otherwise, the figures come from the
release run at commit 0eb55f4, recorded in the run record Release 1.0,
whose layout is the one that passed sign-off at 8ba4fbc.

Release 1.7
===========

Release 1.7 takes the place of 1.6 in the second SoC. It corrects two
faults of 1.6 (interface specification, section Changes at release 1.7),
reads 0x00000107 at REVISION, and is laid out anew on 1.6's outline and
pins. The abstract (``views/teesta_fpf_1_7.lef``) is byte for byte that of
1.6, so the die, the signal pins, the supply straps and the pin order are
those given under Release 1.6 below, and sign-off's frozen check holds them
to the 1.6 final layout. The clock trees, scan chains and spare cells are
laid out anew, so the figures that follow are 1.7's own. They come from
sign-off's whole run of 1.7 at commit b1fb46d in the working build, and
those marked closure report from the 1.7 closure report on sign-off's own
extraction.

The timing models are new, and a chip takes them in place of 1.6's. The
mean arrival at the registers (closure report) moved as follows:

========= ======= ========== ========== ========
Clock     Corner  1.6        1.7        shift
========= ======= ========== ========== ========
``clk``   SS      282.4 ps   270.7 ps   -11.7 ps
``clk``   TT      214.1 ps   205.7 ps   -8.4 ps
``clk``   FF      175.8 ps   169.3 ps   -6.5 ps
``hclk``  SS      129.6 ps   131.2 ps   +1.6 ps
``hclk``  TT      98.1 ps    99.0 ps    +0.9 ps
``hclk``  FF      80.5 ps    81.3 ps    +0.8 ps
========= ======= ========== ========== ========

A chip that keeps the balance it made for 1.6 sees each port class's worst
slack corrected by that shift, and every class stays within its budget
(``make correction-check-interface``):

========================== ======== ======== ================
Class and check            1.6 (ps) 1.7 (ps) 1.7 as 1.6's
                                             balance sees it
========================== ======== ======== ================
depth inputs, setup at SS  189.9    188.5    176.8
depth inputs, hold at FF   20.3     19.6     26.1
other inputs, setup at SS  47.4     43.6     31.9
other inputs, hold at FF   10.1     19.6     18.8
outputs, setup at SS       96.5     85.0     96.7
outputs, hold at FF        43.9     37.9     31.4
========================== ======== ======== ================

The outputs' hold at FF is 12.5 ps less than 1.6 gave, within the budget's
0. Setup at SS is +19.6 ps and hold +9.3 ps (func and shift at FF), at
sign-off, and the timing models have no arc from an input port to an output
port.

The chains keep 1.6's lengths and order of clocks: chains 0 to 15 on ``clk``
(836 flops each, 835 in two of them) and chain 16 on ``hclk`` (325 flops).
The 812 spare cells stand in the same 52 clusters of 25 um, with 80 spare
flops on ``clk`` and 5 on ``hclk`` behind their closed gates
(``spare_gate_clk`` at (79, 114) um, ``spare_gate_hclk`` at (99, 60) um).

The block draws 80.23 mW at the workload, 43.44 mW of it in the standard
cells and 36.79 mW in the SRAMs (each at its Liberty power plus 1.5 mW), and
the static drop is 0.58% on VDD and 0.44% on VSS, inside the block's 1% of
each rail. In idle it draws 2.81 mW, 6.1% of the standard cells' 46.50 mW
under the workload on the idle check's own window. The clock-tree slew is
at most 62.9 ps at SS and 57.7 ps at FF, against 74 ps.

``make correction-views`` writes the hand-off views of 1.7 to
``build/correction/flow/views/``. The LEF and both timing models are
committed as ``views/teesta_fpf_1_7.lef``, ``views/teesta_fpf_1_7_slow.lib``
and ``views/teesta_fpf_1_7_fast.lib``.

Release 1.6
===========

Release 1.6 is a derivative of 1.5 for a second SoC, where the block sits
in a slot taller than it is wide with the depth engine above it and the
occlusion stage below (the plan, section Portrait derivative (release
1.6)). It is a hard block of its own and not a drop-in for 1.0 to 1.5: the
outline, pins, supply pins, clock trees and scan chains are new. The function
is that of 1.5 at the specification's 1.35 GHz, and REVISION at 0x024 reads
0x00000106 (major 1, minor 6). Every register, port and timing figure of the
interface specification is that of 1.5. The figures in this section come
from sign-off's whole run of 1.6 at commit 3d703e1 in the working build,
and those marked closure report from the 1.6 closure report on sign-off's own
extraction.

Outline and pins
----------------

The die is 168.804 x 219.510 um (37,054 um2, 1.3004 times as tall as wide),
with the core 2.16 um inside each edge. Signal pins are 0.024 x 0.084 um
shapes on the die edge, four tracks (0.192 um) apart, on M5 on the north and
south edges and on M4 on the west edge. The east edge has none. Positions are
along the edge from the die's origin (x on the north and south edges, y on
the west edge).

========================================= ====== ===== ===================
Pins                                      Edge   Layer Span (um)
========================================= ====== ===== ===================
depth in, ``s_axis_*`` (68)               north  M5    77.964 to 90.828
depth out, ``m_axis_*`` (76)              south  M5    77.196 to 91.596
AHB, ``ahb_*`` (86, ``ahb_htrans[0]``     west   M4    37.932 to 57.708
not read by the block)
``clk``                                   west   M4    36.588
``rst_n``                                 west   M4    37.740
``hclk``                                  west   M4    48.300
``hresetn``                               west   M4    53.292
``scan_en``                               west   M4    54.636
``scan_in`` (17)                          west   M4    33.900 to 57.516
``scan_out`` (17)                         west   M4    34.284 to 37.548
========================================= ====== ===== ===================

Each group keeps the order of 1.5, turned with the block a quarter
clockwise. The 1.5 west edge by rising y is the north edge by rising x, the
1.5 east edge by rising y is the south edge by rising x, and the 1.5 south
edge by rising x is the west edge from north to south. A chip that routed
to 1.5 keeps its bus order on each edge. The LEF gives every pin, and ``make
portrait-check-floorplan`` reads the sides and order from it.

The supply pins are 15 VDD and 15 VSS straps on M9, 1.6 um wide at a pitch
of 10.8 um (VDD from x = 9.46 to 160.66 um, VSS from x = 4.06 to 155.26 um),
each running from y = 2.151 to 217.359 um. The M8 straps below them run
across at the same pitch. Sign-off's static drop is 0.58% on VDD and
0.49% on VSS with ideal supplies at the M9 pins and each SRAM at its
Liberty power plus 1.5 mW. The block takes at most 1% of the 3% on each
rail, so the SoC's grid from its bumps to the block's M9 pins has 2%:

====== ======== ===================== ======================
Rail   Allowed  Block, at ideal pins  Left for the chip grid
====== ======== ===================== ======================
VDD    3%       0.58% (4.1 mV)        2.42% (16.9 mV)
VSS    3%       0.49% (3.4 mV)        2.51% (17.6 mV)
====== ======== ===================== ======================

The block's budget of 1% leaves the chip's grid at least 2% (14 mV) on
each rail.

Clocks and port budgets
-----------------------

The clock ports are on the west edge, so the core clock's trunk runs about
150 um to the root gates at the die centre and its insertion is longer than
1.5's. A chip balances its tree to the block's mean arrival at the
registers (closure report):

========= ======= ========== ===========
Clock     Corner  Registers  Port regs
========= ======= ========== ===========
``clk``   SS      282.4 ps   285.7 ps
``clk``   TT      214.1 ps   217.6 ps
``clk``   FF      175.8 ps   179.1 ps
``hclk``  SS      129.6 ps   129.6 ps
``hclk``  TT      98.1 ps    98.1 ps
``hclk``  FF      80.5 ps    80.6 ps
========= ======= ========== ===========

The port budgets are the specification's (270 ps in and 300 ps out on the
streams, 1.25 ns on AHB, 3 ns on scan in shift), from the mean arrival.
Each port class's worst slack at ``func`` (closure report):

========================== ========
Class and check            1.6 (ps)
========================== ========
depth inputs, setup at SS  189.9
depth inputs, hold at FF   20.3
other inputs, setup at SS  47.4
other inputs, hold at FF   10.1
outputs, setup at SS       96.5
outputs, hold at FF        43.9
========================== ========

The depth inputs keep at least 150 ps of setup at SS inside their 270 ps, as
1.1 gave the chip (``make portrait-check-depth``). The other inputs' worst
setup is ``m_axis_tready`` into the output stage's head flags, and the
outputs' worst setup is ``m_axis_tvalid``. Setup at SS is +20.6 ps and hold
+8.9 ps (func and shift at FF), at sign-off. The timing models have no arc from an input port to an
output port.

Scan
----

The chains are stitched anew by location. Chains 0 to 15 are on ``clk``
(836 flops each, 835 in chains 4 and 12) and chain 16 on ``hclk`` (325
flops). Chains 4, 12 and 16 are delivered inverted at ``scan_out``, the
others as shifted (``make portrait-check-scan-check``). The 88 spare flops
are outside every chain.

Spare cells
-----------

The layout holds 824 spare cells, 0.96% of its 85,602 standard cells, in 52
clusters on a 25 um grid, in the mix of 1.4 (140 INVx2, 52 BUFx2, 104 NAND2,
104 NOR2, 52 AOI21, 52 OAI21, 36 AOI22, 36 OAI22, 52 XOR2, 88 SDFHx1, and a
tie-low and a tie-high cell in each cluster). The three clusters nearest the
register port hold 5 spare flops on ``hclk``, the others 83 on ``clk``.
Each clock's spare flops hang behind a spare clock gate, ``spare_gate_clk``
at (77, 117) um and ``spare_gate_hclk`` at (80, 59) um, whose enable and
test enable are tied low. The gated trees hold still, so the spare flops
draw no clock power until a metal change opens a gate (about 0.4 mW saved
against 1.4's arrangement), and sign-off still times them as clocked.

Cluster centres in um, from the south-west die corner, with D for a dense
cluster, p for a plain one and H for one whose flops are on ``hclk``:

::

   north                       D( 64,210) D( 90,209) p(114,209) D(139,209)
          D( 20,190) D( 31,190) D( 64,190) D( 89,190) p(114,190) D(139,190)
          D( 20,165) D( 30,165) D( 64,165) D( 89,165) p(115,164) D(139,165)
          p( 21,140) p( 30,139) D( 64,140) D( 89,140) D(115,140) p(140,140)
          D( 20,115) D( 31,114) D( 64,115) D( 89,115) D(114,115) p(139,114)
          D( 14, 88) D( 39, 88) D( 64, 90) p( 89, 90) D(114, 90) p(139, 90)
          D( 14, 64) D( 39, 65) H( 64, 65) H( 89, 65) D(114, 65) p(139, 64)
          D( 14, 39) D( 39, 39) D( 64, 40) H( 89, 40) p(114, 40) p(139, 39)
   south  D( 14, 15) D( 40, 15) D( 64, 15) p( 89, 15) p(115, 15) p(140, 14)

A metal change opens a spare gate by moving its enable off the tie net, and
uses a spare flop by moving its data input, while the flop's clock pin stays
on the gated net. ``make portrait-change-test`` applies a test change of
that kind (one ``hclk`` register loaded from the write data) to a copy of
the final database and proves it against its netlist.

How 1.6 differs for a chip
--------------------------

========================= ======================== ============================
Item                      1.3 and 1.5              1.6
========================= ======================== ============================
outline                   219.132 x 169.560 um,    168.804 x 219.510 um,
                          wider than tall          taller than wide
depth in, depth out       west, east edges         north, south edges
AHB, scan, clocks, resets south edge               west edge
supply straps on M9       vertical, across the     vertical, along the height
                          height of 169.56 um      of 219.51 um
core clock                1.35 GHz (1.3), 1.45     1.35 GHz
                          GHz (1.5)
mean ``clk`` arrival, SS  240.7 ps (1.3), 236.8    282.4 ps
                          ps (1.5)
REVISION                  0 (1.3), 0x105 (1.5)     0x106
spare cells               none (1.3), 815 left     824, with gated spare
                          on ``clk`` (1.5)         flops on both clocks
========================= ======================== ============================

The stream behaviour, the register map apart from REVISION, the latency of
31 cycles, the reset lengths and the port budgets are those of 1.3 and 1.5.

Power
-----

The block draws 80.28 mW at the workload, 43.50 mW of it in the standard
cells and 36.78 mW in the SRAMs (each at its Liberty power plus 1.5 mW),
against 78.57, 41.79 and 36.78 mW for 1.3. In idle it draws 2.73 mW, 5.9% of
the standard cells' 46.54 mW under the workload on the idle check's own
window (the release checkout's ``make signoff``). The spare flops draw no
clock power behind their closed gates.

Views
-----

``make portrait-views`` writes the hand-off views of 1.6 to
``build/portrait/flow/views/``: GDS, LEF, Liberty at SS and FF, netlist,
SPEF and one SDC a mode. The LEF and both timing models are committed as
``views/teesta_fpf_1_6.lef``, ``views/teesta_fpf_1_6_slow.lib`` and
``views/teesta_fpf_1_6_fast.lib``. The timing models were written one corner
a session.

Release 1.5
===========

Release 1.5 is a metal-only change of release 1.4: the same base layers,
cells, clock tree, pins and outline, with new wiring on M2 to M5 that
connects 14 of its spare cells (the plan, section Metal-only change
(release 1.5)). It adds two items to the specification, and a chip that
works with 1.4 sees nothing else change.

- MIN_SUPPORT 15 selects flag-only mode. A flagged pixel then leaves with
  its input depth and class 2, so that the SoC can take the flags from the
  class bits and repair the depths itself. At 0 to 14 every pixel leaves as
  in 1.4. The value is taken from the frame's configuration snapshot like
  every other setting.
- REVISION at 0x024 reads 0x00000105 (major 1 in 15:8, minor 5 in 7:0), is
  read only, and ends a write with OKAY and no effect. Releases before 1.5
  read 0 there, so software can tell them apart.

Warning: MIN_SUPPORT keeps its four bits, and any write whose bits 3:0 are
all ones selects flag only. A write of 0xFFFF_FFFF, which invalidated every
flagged pixel in 1.4 (no cluster can have 15 points), now turns the repair
off. Software that wants the 1.4 behaviour writes 9 instead.

The masks that change are M2, M3, M4, M5, V1, V2, V3 and V4. Every base
layer, M1, M6, M7, the supply layers M8 and M9, and V5 to V8 are as in 1.4
(``make metal-check-layers``, on the merged masks of the two GDS files).

What does not change for the chip
---------------------------------

The pins, their order and layers, the outline, the supply pins, the port
budgets, the latency and the reset lengths are 1.4's, and so is the LEF
abstract apart from its header line. The clock tree is 1.4's cell for cell,
and each mean clock arrival at the registers is within 0.1 ps of 1.4's at
SS, TT and FF, so a chip balanced to 1.4 stays balanced. Each port class's
slack, corrected by that shift, meets 1.4's budgets (closure reports of both
releases on sign-off's extraction). The scan chains are 1.4's: chains 4 and
12 (835 flops) are delivered inverted, the others on ``clk`` as shifted, and
chain 16 on ``hclk`` inverted. The timing models keep 1.4's pins and arcs,
with no arc from an input port to an output port, and are committed as
``views/teesta_fpf_1_5.lef``, ``views/teesta_fpf_1_5_slow.lib`` and
``views/teesta_fpf_1_5_fast.lib``.

The block draws 85.25 mW at the workload, 47.71 mW of it in the standard
cells, as 1.4 within 0.002 mW. In idle it draws 3.20 mW, 6.3% of the
standard cells' 51.08 mW under the workload on the idle check's own window.
The static drop is 0.98%. These figures come from sign-off's run of 1.5 at
commit e6feb3b in the working build and the idle check of the same run.

Spare cells after 1.5
---------------------

815 spares are left, all tied and unloaded as 1.4 placed them. Clusters
(8, 3) beside the classifier's output stage, (1, 1), (0, 0) and (0, 1)
beside the register port gave 5, 3, 4 and 2 cells. Every spare flop is on
``clk``, none on ``hclk``, so a change of the register port that needs a
flop cannot be made in metal, which is why flag-only mode takes an unused
value of MIN_SUPPORT instead of a new bit. The next new layout should put a
share of its spare flops on ``hclk`` beside the register port, and hang the
spare flops behind a spare clock gate tied closed, which a metal change
opens, to save their clock power (about 0.4 mW by 1.4's estimate).

Release 1.4
===========

Release 1.4 is a faster grade of the block: the function of 1.3 with the
core clock at 1.45 GHz (689.6 ps), laid out anew from a synthesis at that
period (the plan, section Speed grade (release 1.4)). Ports, pins, pin
order, outline, supply pins, the fabric and scan clocks and every port
budget are 1.3's, and sign-off's ``frozen`` check holds the ports, pins,
pin order and outline to the 1.1 final layout. It is the first release with
spare cells. The figures in this section come from sign-off's run of 1.4
at commit a8c7df9 in the working build, and those marked closure report from the grade's closure report on
sign-off's own extraction.

- ``clk`` is 689.6 ps in the functional mode, 10 ns in shift. ``hclk`` is
  2.5 ns and 10 ns as before, and the crossings keep their 500 ps bound.
  The input stream still has 270 ps, the output stream 300 ps, AHB 1.25 ns
  and scan 3 ns, so a chip that meets them for 1.3 meets them for 1.4.
- The clock tree is new, so the mean clock arrival at the registers is the
  grade's own and a chip balances its tree to it (closure report):

  ========= ======== ============ ============
  Clock     Corner   1.3 (ps)     1.4 (ps)
  ========= ======== ============ ============
  ``clk``   SS       240.7        236.8
  ``clk``   TT       177.6        174.6
  ``clk``   FF       142.5        140.2
  ``hclk``  SS       114.6        122.2
  ``hclk``  TT       83.9         90.0
  ``hclk``  FF       67.6         72.6
  ========= ======== ============ ============

  The registers at the ports have a mean of 237.0 ps at SS and 141.8 ps
  at FF on ``clk``, with 12 ps of skew among them.

- Each port class's worst slack at ``func`` (closure report):

  ========================== ======== ========
  Class and check            1.3 (ps) 1.4 (ps)
  ========================== ======== ========
  depth inputs, setup at SS  183.7    166.2
  depth inputs, hold at FF   23.2     8.4
  other inputs, setup at SS  26.0     17.3
  other inputs, hold at FF   8.1      8.5
  outputs, setup at SS       66.3     78.0
  outputs, hold at FF        33.9     36.8
  ========================== ======== ========

  The other inputs' worst setup is ``m_axis_tready`` into the enables of
  the output FIFO's clock gates, and the outputs' worst setup is
  ``m_axis_tvalid`` from the core reset synchroniser. The slacks are
  against the grade's period, 51.1 ps shorter than 1.3's.

  The depth inputs keep at least 150 ps of setup at SS inside their 270 ps,
  as 1.1 gave the chip (``make grade-check-depth``).
- Setup at SS is +11.9 ps and hold +8.3 ps at FF, at sign-off. The timing
  models have the same pins and arcs as 1.3's, under the same cell and
  library names, and no arc from an input port to an output port.
- The block draws 85.25 mW at the workload at 1.45 GHz, 47.71 mW of it in
  the standard cells and 37.54 mW in the SRAMs, against 78.57, 41.79 and
  36.78 mW for 1.3 at 1.35 GHz. The workload takes 224,446 ns and
  19.13 uJ, against 240,283 ns and 18.88 uJ. In idle the block draws 3.20 mW, 6.3% of the standard cells' 51.08 mW
  under the workload on the idle check's own window. The static drop is
  0.98%.
- The scan chains are stitched anew. The table below gives the chains that
  are delivered inverted in every release, and the 1.4 row comes from the
  scan shift check of the final netlist. Chain 16 on ``hclk`` has 325 flops
  and is delivered inverted in every release.

  ======= =============================== ====================================
  Release Delivered inverted              Delivered as shifted
  ======= =============================== ====================================
  1.0     1, 3, 5, 8, 10, 12, 14 (831)    the others on ``clk`` (832)
  1.1     10, 12, 14 (835)                the others on ``clk`` (836)
  1.2     2, 8, 13 (835)                  the others on ``clk`` (836)
  1.3     2, 13 (835)                     the others on ``clk`` (836)
  1.4     4, 12 (835)                     the others on ``clk`` (836)
  ======= =============================== ====================================

Spare cells
-----------

The layout holds 829 spare cells for later metal-only changes, about 1% of
its 85,169 standard cells, in 53 clusters on a 25 um grid over the
standard-cell area. Each cluster has a tie-low and a tie-high cell that hold
every spare input, and the outputs are open. A cluster over the lane or the
register port (35 of them) holds the larger mix.

========== ======================== ====== ====== =======
Kind       Cell                     Plain  Dense  Placed
========== ======================== ====== ====== =======
inverter   ``INVx2_ASAP7_75t_L``    2      3      141
buffer     ``BUFx2_ASAP7_75t_L``    1      1      53
NAND2      ``NAND2x1_ASAP7_75t_L``  2      2      106
NOR2       ``NOR2x1_ASAP7_75t_L``   2      2      106
AOI21      ``AOI21x1_ASAP7_75t_L``  1      1      53
OAI21      ``OAI21x1_ASAP7_75t_L``  1      1      53
AOI22      ``AOI22x1_ASAP7_75t_L``  0      1      35
OAI22      ``OAI22x1_ASAP7_75t_L``  0      1      35
XOR2       ``XOR2x1_ASAP7_75t_L``   1      1      53
scan flop  ``SDFHx1_ASAP7_75t_L``   1      2      88
tie low    ``TIELOx1_ASAP7_75t_L``  1      1      53
tie high   ``TIEHIx1_ASAP7_75t_L``  1      1      53
all                                               829
========== ======================== ====== ====== =======

Cluster centres in um, from the south-west die corner, with D for a dense
cluster and p for a plain one:

::

   north  D( 12,160) p( 39,160)           p( 90,159)           p(138,160)                     D(209,160)
          D( 13,140) D( 39,140)           p( 89,140)           p(138,140)           D(185,140) D(209,140)
          D( 15,114) D( 39,115) D( 64,115) D( 89,115) p(114,114) p(139,114) D(165,115) D(189,114) D(208,115)
          D( 14, 90) D( 39, 90) D( 65, 90) D( 89, 90) D(114, 90) D(140, 90) D(164, 90) D(189, 90) D(209, 89)
          D( 14, 65) D( 39, 65) D( 64, 65) D( 89, 65) D(114, 64) D(139, 65) D(164, 65) D(189, 65) p(209, 65)
          D( 14, 45) p( 39, 45) p( 68, 39) D( 89, 45) D(116, 39) D(139, 45) D(165, 39) p(194, 39) p(209, 39)
   south  p( 20, 15)           p( 68, 15)           p(116, 15)           p(164, 16) p(194, 15) p(209, 15)

The spare flops are clocked from the root of ``clk``, with D, SI and SE
tied low, and stand outside the scan chains. All spares are named
``spare_*`` and are counted apart from the design's cells in the size and
SLVT figures. They draw 0.16 mW at the workload, and the clock tree
that their flops add about 0.4 mW more by an estimate from the trial
layouts. The power figures above include both.

A metal-only change keeps every base layer and M1, cuts a spare input from
its tie net, and routes the new nets on M2 to M7. A spare flop brought
into use is outside every chain until the change also stitches it in,
which changes that chain's length and its polarity at ``scan_out``.

What does not change for the chip
---------------------------------

The pins, their order and layers, the outline, the supply pins on M9, the
port budgets, the stream and register behaviour, the latency of 31 cycles
and the reset lengths in cycles of each clock are 1.3's. ``make
grade-views`` writes the 1.4 views to ``build/grade/flow/views/`` in the
same way as below, and the LEF and both timing models are committed as
``views/teesta_fpf_1_4.lef``, ``views/teesta_fpf_1_4_slow.lib`` and
``views/teesta_fpf_1_4_fast.lib``, so a chip loads one release. Everything
in the Release 1.1 section holds for 1.4 unless this section or the Release
1.3 section says otherwise.

Release 1.3
===========

Release 1.3 is the 1.2 layout with one RTL change for power: each lane's
threshold table sits behind a clock gate that opens only when the
configuration has changed (the plan, section Power closure (release 1.3)).
The change is made on the 1.2 database after its clock tree, so placement
and both trees are 1.2's. Function, ports, pins, pin order, outline, supply
pins and every port budget are 1.1's, and sign-off's ``frozen`` check holds
the ports, pins, pin order and outline to the 1.1 final layout. The figures
in this section come from the release run of 1.3 (run record Release 1.3),
and those marked closure report from the closure reports of 1.1 and 1.3 on
sign-off's own extraction.

- The block draws 78.57 mW at the workload, 41.79 mW of it in the standard
  cells and 36.78 mW in the SRAMs, against 79.07, 42.29 and 36.78 mW in 1.2
  and 83.61, 46.82 and 36.79 mW in 1.1. The standard cells are 10.7% lower
  than 1.1's, inside the 10% that was asked, and the workload takes 18.9 uJ.
  In idle the block draws 2.68 mW, 6.0% of the standard cells' power under
  the workload on the idle check's own window.
- The mean clock arrival at the registers moves by at most 5 ps at every
  corner (closure report):

  ========= ======== ============ ============ =======
  Clock     Corner   1.1 (ps)     1.3 (ps)     Shift
  ========= ======== ============ ============ =======
  ``clk``   SS       236.7        240.7        +4.0
  ``clk``   TT       175.3        177.6        +2.3
  ``clk``   FF       141.3        142.5        +1.2
  ``hclk``  SS       109.6        114.6        +5.0
  ``hclk``  TT       80.6         83.9         +3.3
  ``hclk``  FF       65.2         67.6         +2.4
  ========= ======== ============ ============ =======

  The ``hclk`` shift at SS is at the bound, and register-to-register setup
  fell to +9.1 ps (1.2: +14.0 ps), because 1.2's step that gives slack
  back to power carried into the repair after the edit. A later change on
  the 1.3 database has no room left on either, which is one reason why the
  1.4 grade is laid out anew and gives no slack back.
- A chip balanced to 1.1 sees each port class's worst slack corrected by
  its clock's shift (closure report, ``make power-check-interface``):

  ========================== ======== ======== ======== =========
  Class and check            1.1 (ps) 1.3 (ps) Shift    Corrected
  ========================== ======== ======== ======== =========
  depth inputs, setup at SS  167.4    183.7    +4.0     187.7
  depth inputs, hold at FF   8.1      23.2     -1.2     22.0
  other inputs, setup at SS  34.3     26.0     +4.0     30.0
  other inputs, hold at FF   6.2      8.1      -2.4     5.7
  outputs, setup at SS       87.4     66.3     -4.0     62.3
  outputs, hold at FF        37.3     33.9     +1.2     35.1
  ========================== ======== ======== ======== =========

  The port registers' own mean on ``clk`` moves from 147.4 to 142.1 ps at
  FF and from 237.3 to 238.8 ps at SS. The other inputs' setup at SS is
  ``m_axis_tready`` into the output FIFO's level.
- The timing models have the same pins and arcs as 1.1's and no arc from an
  input port to an output port. The static drop is 0.89%.
- The scan chains keep 1.2's order, and ``tau_load``, the lane's load
  request, joins chain 8 after ``lane_enable``. Chain 8 is one flop longer
  than in 1.2, so its polarity at ``scan_out[8]`` flips, and a 1.2 test
  program fails on it. The table's gate opens in shift mode, like every
  other gate.

  ======= =============================== ====================================
  Release Delivered inverted              Delivered as shifted
  ======= =============================== ====================================
  1.0     1, 3, 5, 8, 10, 12, 14 (831)    the others on ``clk`` (832)
  1.1     10, 12, 14 (835)                the others on ``clk`` (836)
  1.2     2, 8, 13 (835)                  the others on ``clk`` (836)
  1.3     2, 13 (835)                     the others on ``clk`` (836)
  ======= =============================== ====================================

  Chain 16 on ``hclk`` has 325 flops and is delivered inverted in every
  release.

``make power-views`` writes the 1.3 views to ``build/power/flow/views/`` in
the same way as below, and the LEF and both timing models are committed as
``views/teesta_fpf_1_3.lef``, ``views/teesta_fpf_1_3_slow.lib`` and
``views/teesta_fpf_1_3_fast.lib``, under the same cell and library names, so
a chip loads one release. Everything in the Release 1.1 section holds for
1.3 unless this section or the Release 1.2 section says otherwise.

Release 1.2
===========

Release 1.2 lays the 1.1 netlist out anew for lower power (the plan, section
Power recovery (release 1.2)). Function, ports, pins, pin order, outline,
supply pins and every port budget are 1.1's, and sign-off's ``frozen`` check
holds the ports, pins, pin order and outline to the 1.1 final layout. The
figures in this section come from the release run of 1.2 (run record
Release 1.2), and those marked closure report from the closure reports of
both releases on sign-off's own extraction.

- The block draws 79.07 mW at the workload, 42.29 mW of it in the standard
  cells and 36.78 mW in the SRAMs, against 83.61, 46.82 and 36.79 mW in 1.1.
  The workload takes 19.0 uJ against 20.1 uJ. The standard cells are 9.7%
  lower, short of the 10% that was asked, and sign-off lists that goal as
  open. In idle the block draws 2.68 mW (1.1: 2.74 mW), 5.9% of the
  standard cells' power under the workload on the idle check's own window.
- The mean clock arrival at the registers moves by less than 5 ps at every
  corner (closure report):

  ========= ======== ============ ============ =======
  Clock     Corner   1.1 (ps)     1.2 (ps)     Shift
  ========= ======== ============ ============ =======
  ``clk``   SS       236.7        241.1        +4.4
  ``clk``   TT       175.3        177.7        +2.4
  ``clk``   FF       141.3        142.5        +1.2
  ``hclk``  SS       109.6        113.9        +4.3
  ``hclk``  TT       80.6         83.6         +3.0
  ``hclk``  FF       65.2         67.4         +2.2
  ========= ======== ============ ============ =======

  The port budgets count from the block's own mean, so a chip that keeps
  its tree balanced to 1.1 gives up that shift: at FF the depth inputs keep
  16.9 ps of hold against the 1.2 ps later ``clk``, and at SS the outputs
  keep 60.9 ps inside their 300 ps against 4.4 ps. The port registers' own
  mean on ``clk`` moves from 147.4 to 142.3 ps at FF and from 237.3 to
  239.2 ps at SS, and their skew falls from 13 to 8 ps.
- The depth inputs keep 189.5 ps of setup at SS inside their 270 ps budget
  (1.1: 167.4 ps), and ``m_axis_tready`` 51.2 ps (1.1: 34.3 ps).
- The timing models have the same pins and arcs as 1.1's and no arc from an
  input port to an output port; their delays change with the new layout.
- The static drop is 0.95% (1.1: 0.86%): less power, drawn from a denser
  placement.
- The scan chains are stitched anew, so their order and lengths change, and
  with their length the polarity at ``scan_out``. A test program is made
  for the release that it tests. Chain 16 on ``hclk`` has 325 flops in every
  release.

  The chain table of every release is in the Release 1.3 section.

``make recovery-views`` writes the 1.2 views to ``build/recovery/flow/views/``
in the same way as below, and the LEF and both timing models are committed as
``views/teesta_fpf_1_2.lef``, ``views/teesta_fpf_1_2_slow.lib`` and
``views/teesta_fpf_1_2_fast.lib``, under the same cell and library names, so
a chip loads one release. Everything in the Release 1.1 section holds for
1.2 unless this section says otherwise.

Release 1.1
===========

Release 1.1 keeps the die, the pins, the supply pins, the clock ports and
every port budget of 1.0, and changes what the chip sees at the depth input
(the interface specification, section Changes at release 1.1). The figures
in this section come from the release run of 1.1 (run record Release 1.1).

- ``s_axis_tready`` comes from a register on the front-end clock, through one
  AND gate with the core reset synchroniser and the port buffer. The block
  has no path from an input port to an output port, and the timing models of
  1.1 carry no combinational arc; ``make eco-check-views`` fails on any. The
  chip therefore times ``s_axis_tready`` like any registered output, within
  its 300 ps budget. Its worst path in the block keeps 154 ps of setup at SS
  (from the reset synchroniser, through that AND gate).
- The depth inputs reach only the input buffer's registers and the front-end
  gate's enable, and keep at least 167 ps of setup at SS inside their 270 ps
  budget. ``m_axis_tready`` is unchanged from 1.0 and keeps 34 ps.
- The mean clock arrival at the port registers is 237, 175 and 141 ps on
  ``clk`` at SS, TT and FF, and 110, 81 and 65 ps on ``hclk``, within 1 ps of
  1.0, with 13 ps of skew among the ``clk`` port registers.
- The first beat after idle is taken in its third cycle (second in 1.0), and
  the latency of a corrected pixel is up to 31 cycles, within the 32 that the
  occlusion path budgets.
- A register write after a start of frame has been accepted may fall into
  that frame's snapshot until ``FRAME_COUNT`` has counted it. Software that
  prepares the next frame waits for ``FRAME_COUNT`` to change.
- ``rst_n`` discards a start of frame that waits in the buffer, and the
  source must send the frame again from its start.
- The block draws 83.6 mW at the workload and 2.74 mW in idle, against 83.4
  and 2.73 mW in 1.0, and the static drop stays at 0.86%.

``make eco-views`` writes the 1.1 views to ``build/eco/flow/views/`` in the
same way as below, and the LEF and both timing models are committed as
``views/teesta_fpf_1_1.lef``, ``views/teesta_fpf_1_1_slow.lib`` and
``views/teesta_fpf_1_1_fast.lib``. Their cell and library names are those of
1.0, so a chip loads one release or the other. The rest of this page gives
1.0's figures, and they hold for 1.1 unless this section says otherwise.

Views
=====

``make views`` writes the hand-off views to ``build/flow/views/``, every one
of them from the final database of the layout.

======================== ======================================================
File                     How it is written
======================== ======================================================
``teesta_fpf.gds``       the final layout, SRAMs left out (see below)
``teesta_fpf.lef``       LEF abstract of the final layout
``teesta_fpf_slow.lib``  Liberty, in a session with the slow (SS) corner
                         alone, from the functional mode's constraints as
                         sign-off reads them, without ``set_driving_cell``
``teesta_fpf_fast.lib``  the same with the fast (FF) corner alone
``teesta_fpf.v``         the final netlist
``teesta_fpf.spef``      our own extraction of the final layout
``teesta_fpf_func.sdc``  the functional mode's constraints as sign-off reads
                         them, resolved against the final netlist with both
                         corners loaded
``teesta_fpf_shift.sdc`` the same for the scan shift mode
======================== ======================================================

The port budgets in the SDC are counted from the mean clock arrival at the
block's registers (see Clocks and port budgets), so each budget names a
reference register. With both corners loaded, that is the register nearest
the mean arrival at both. Sign-off reads the same constraints one corner at a
time and may name a neighbouring register, within the skew among the port
registers.

The Liberty views are written without driving cells because a timing model
counts the clock port's driving cell into every arc, and the chip adds its own
clock driver. The model leaves out exceptions with ``-to``, so the 7 ns
bounds on ``scan_out`` and the other ports without a budget are tighter in
the model than at sign-off. They model the functional mode only, so the shift mode is timed
at chip level from the netlist, the SPEF and the ``shift`` SDC. The LEF and
both Liberty files are also committed in the repository's ``views`` folder,
and every sign-off run checks that they equal the ones rebuilt from the final
database.

The kit has no layout for the SRAMs. The GDS references the cell
``fakeram_256x64`` 16 times but holds no geometry for it, so the chip's merge
must fill it in.

Pins
====

Signal pins are 0.024 x 0.084 um shapes on the die edge, on M4 on the west and
east edges and on M5 on the south edge. The north edge has none. Positions
are along the edge from the die's origin (y on the west and east edges, x on
the south edge).

========================================= ====== ===== ===================
Pins                                      Edge   Layer Span (um)
========================================= ====== ===== ===================
depth in, ``s_axis_*`` (68)               west   M4    99.276 to 115.788
depth out, ``m_axis_*`` (76)              east   M4    20.364 to 70.860
AHB, ``ahb_*`` (85)                       south  M5    31.212 to 53.388
``ahb_htrans[0]``, not read by the block  south  M5    2.028
``hclk``                                  south  M5    37.260
``hresetn``                               south  M5    32.268
``rst_n``                                 south  M5    58.092
``clk``                                   south  M5    106.572
``scan_en``                               south  M5    24.972
``scan_in`` 0 to 7 and 10 to 16           south  M5    2.124 to 3.468
``scan_in`` 8 and 9                       south  M5    216.972 to 217.068
``scan_out`` (17)                         south  M5    100.812 to 116.364
========================================= ====== ===== ===================

``clk`` is 3 um west of the centre of the south edge (109.566 um), inside the
6 um window that the floorplan keeps for it.

Supply pins and the chip's grid
===============================

The block's supply pins are its own M9 straps, 20 of VDD and 20 of VSS. They
run south to north over the core, 1.6 um wide, with one strap of each net
every 10.8 um, so the nets alternate every 5.4 um. Below them the block draws
M8 straps of the same width and pitch in the other direction, which are not
pins. Widths, pitches and positions are in um, and positions are strap
centres from the die's origin.

===== ===== ========== ===== ===== ============ =========== ===== ===================
Net   Layer Direction  Width Pitch First strap  Last strap  Count Extent (um)
===== ===== ========== ===== ===== ============ =========== ===== ===================
VSS   M9    vertical   1.6   10.8  x = 4.86     x = 210.06  20    y 2.151 to 167.660
VDD   M9    vertical   1.6   10.8  x = 10.26    x = 215.46  20    y 2.151 to 167.409
VSS   M8    horizontal 1.6   10.8  y = 4.86     y = 166.86  16    x 4.06 to 210.86
VDD   M8    horizontal 1.6   10.8  y = 10.26    y = 161.46  15    x 9.46 to 216.26
===== ===== ========== ===== ===== ============ =========== ===== ===================

VSS starts 2.7 um inside the core from the west and from the south, and VDD
follows 5.4 um later, so the easternmost M9 strap is VDD and the northernmost
M8 strap is VSS. The rest of the block's grid is described in the block plan,
section Power grid.

The LEF abstract obstructs the whole die on every metal layer from M1 to M9.
Apart from landing on the pins, the chip can put nothing over the block on
those layers. Its grid reaches the pins either from above through V9, or with
M9 straps laid exactly over them at the width, pitch and offsets of the table.
Inside the block, signals use M2 to M7 only.

The specification allows a static drop of 3% of 0.70 V (21 mV) on each rail,
from the chip's supply to the block's cells. Sign-off measures the block's own
share with ideal supplies on its M9 pins, at the typical corner under the
workload's activity, with the block drawing 83.4 mW (about 119 mA). What is
left is the chip grid's budget up to the block's pins.

===== ======= ===================== ======================
Rail  Allowed Block, at ideal pins  Left for the chip grid
===== ======= ===================== ======================
VDD   3%      0.86% (6.03 mV)       2.14% (14.97 mV)
VSS   3%      0.84% (5.90 mV)       2.16% (15.10 mV)
===== ======= ===================== ======================

The SRAMs enter these figures at their Liberty power plus 1.5 mW each. Their
view is typical only, so the block's share is an estimate.

Clocks and port budgets
=======================

The block's clock tree puts the mean arrival at its port registers at the
times below, and the chip's tree must match them at its own registers on the
other side of the ports. The skew among the port registers is 11 ps on ``clk``
and 3 ps on ``hclk`` at SS.

======== ======== ======== ========
Clock    SS       TT       FF
======== ======== ======== ========
``clk``  236 ps   175 ps   141 ps
``hclk`` 110 ps   81 ps    65 ps
======== ======== ======== ========

Every port budget is the time left to the logic outside the block, counted
from the mean clock arrival at the block's port registers. The minimum delay
outside is 0 in every case.

================================= ======== ===== ======= ======= =====
Ports                             Clock    Mode  Input   Output  Load
================================= ======== ===== ======= ======= =====
``s_axis_*`` and ``m_axis_*``,    ``clk``  func  270 ps  300 ps  5 fF
both tready included
``ahb_*``                         ``hclk`` func  1.25 ns 1.25 ns 10 fF
``scan_in``, ``scan_out`` 0 to 15 ``clk``  shift 3 ns    3 ns    10 fF
``scan_in``, ``scan_out`` 16      ``hclk`` shift 3 ns    3 ns    10 fF
================================= ======== ===== ======= ======= =====

Sign-off drives every input through a ``BUFx4_ASAP7_75t_R``. In each mode the
ports that have no budget there are bounded to 7 ns, and ``scan_en`` is held by
case analysis. The reset pins have no budget either. They are bounded to 500 ps
into their synchronisers. Every crossing between the two clocks inside the
block goes through a two-flop synchroniser, or is a word held still until a
synchronised toggle lets it be captured, and is bounded to 500 ps.

From ``s_axis_tuser`` to ``s_axis_tready``
==========================================

While a start-of-frame beat waits, ``s_axis_tready`` depends on
``s_axis_tuser`` in the same cycle (the interface specification, section
Depth stream in). This is the block's only path from an input port to an
output port, and it spends both stream budgets, 270 ps before the block and
300 ps after it, out of 740.7 ps. The path inside the block therefore has
170.7 ps less the clock uncertainty. On the chip, the logic that drives
``s_axis_tuser`` and the logic that reads ``s_axis_tready`` must each stay
within its own budget, since the two meet in the same cycle.

The Liberty views carry the path as a combinational, negative-unate arc from
``s_axis_tuser`` to ``s_axis_tready``. Each arc is listed twice, and the group
with an ``sdf_cond`` holds the early times. At 40 ps input transition and 5 fF
load the arcs read:

======= ========== ========== =========== ===========
View    Late rise  Late fall  Early rise  Early fall
======= ========== ========== =========== ===========
SS      80 ps      76 ps      76 ps       69 ps
FF      46 ps      45 ps      44 ps       42 ps
======= ========== ========== =========== ===========

Sign-off's timer gives the path +67.5 ps of setup at SS and +29.5 ps of
hold at FF in the release run. The router's timer, which counts the
reference register's clock latency late at one end and early at the other,
gives it 27.5 ps and 6.2 ps, so the layout was closed against the smaller
figures (run record Closure report).

Resets
======

Both resets are active low and asynchronous at their pins. Each is
synchronised in both clock domains, on assertion and on release, so it may
come from any source. Each of ``rst_n`` and ``hresetn`` must be held low
for at least 16 ``clk`` cycles and 4 ``hclk`` cycles, which is 11.85 ns at
the nominal periods. A domain sees a reset change only at its own clock edges,
so both clocks must run while a reset is low. What each reset clears is given
in the interface specification, section Resets.

Scan
====

The block has 17 scan chains and 13,630 scan flops. No chain crosses clocks.
The 8 flops of the four reset synchronisers are plain flops outside the
chains. Some chains deliver the shifted data inverted at ``scan_out``. The
table gives 1.0's chains; the Release 1.2 section gives those of each
release.

============================ ======== ===== ===============
Chains                       Clock    Flops ``scan_out``
============================ ======== ===== ===============
0, 2, 4, 6, 7, 9, 11, 13, 15 ``clk``  832   as shifted in
1, 3, 5, 8, 10, 12, 14       ``clk``  831   inverted
16                           ``hclk`` 325   inverted
============================ ======== ===== ===============

The shift mode runs both clocks at 10 ns with ``scan_en`` at 1, and the scan
ports then have the 3 ns budgets above. ``scan_en`` must be held at 0 in
functional operation. It also drives the test enable of every clock gate, so
all gates are open during shift. Sign-off holds ``scan_en`` constant in both
modes, so no sign-off figure covers a change of it. The layout bounds its tree
to 700 ps from the pin, well inside the 10 ns shift clock.

Power
=====

Power is at the typical corner (0.70 V), with activity from gate-level runs
of the testbench's workload case (one 640 x 480 frame) on the final layout.
The sign-off figure covers the whole run of 239.9 us, grid load included, with
each SRAM at its Liberty power plus 1.5 mW. The idle-power check of the same
``make signoff`` takes the SRAMs at their Liberty power alone. It reads the
frame, and an idle window that starts 32 cycles after the workload case
ends. Idle means that both clocks run, the registers are programmed and the
grid is loaded, and no beat moves on either stream (run record Idle power).

=================== ================ ================= =================
Group (mW)          Workload,        Workload, frame   Idle, 268 cycles
                    sign-off         (307,900 cycles)
=================== ================ ================= =================
clock tree, gates   9.81             10.42             0.362
sequential          19.07            20.45             0.135
combinational       17.67            18.85             0.171
SRAMs               36.80            13.34             2.062
total               83.35            63.06             2.729
of which leakage    2.19             2.19              2.257
=================== ================ ================= =================

The six root clock gates take 0.069 mW of the clock row under the
workload and 4.7 uW in idle, as the idle-power check reports them. Under the
workload the standard cells draw 49.7 mW, and idle power is 5.5% of that
against the specification's 15%. The activity comes from runs without cell
delays, so glitch power is left out.

Estimates and what was not checked
==================================

These figures rest on the SRAMs' typical-only view and are estimates:

- timing of every path to or from an SRAM, at SS and FF alike, with the
  SRAMs' own delays derated by 10%,
- the SRAMs' power (their Liberty power plus 1.5 mW each, 24 mW of the 83.35
  mW at the workload),
- the static drop, which includes that power.

These were not checked, or only in part:

- Sign-off runs the DRC deck on 75 of the die's 374 windows, drawn by a
  seed. Three draws passed, so at most 225 windows have been through the deck.
  The rest was seen only by the router's own check, which found no violation.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins without device extraction. The inside of the SRAMs cannot be checked,
  because they are black boxes with only their LEF pins.
- The kit has no antenna rules.
- Dynamic drop was not analysed, and electromigration was not judged against
  any limit.
- One set of extraction rules serves both the slow and the fast corner, so
  wire capacitance is the same in the SS and FF views.
- Equivalence of the final netlist with the RTL was proved with ``scan_en`` at
  0 only. The chains were checked by a gate-level shift through each of them.
- The crossing check is structural and did not search the shift mode.
