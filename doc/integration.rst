=================
Integration notes
=================

``teesta_fpf`` is delivered as a hard block for the perception SoC. This page
lists what chip integration needs beyond the interface specification
(Teesta-FPF interface).

Views
=====

``make views`` (and ``make`` alone) writes the hand-off views under ``build/flow/views/`` from the
final database: the GDS, a LEF abstract, Liberty for the slow and the fast
corner (each written in a session with one corner loaded, from constraints
without a driving cell, so the fast view keeps the fast clock-to-output), the
Verilog netlist, the SPEF and the SDC. The SRAMs have no layout in the kit, so
the GDS holds them as empty cells that the chip's merge must fill.

Pins and power
==============

==================== ====== ===========================================
Interface            Edge   Notes
==================== ====== ===========================================
depth in             west   abuts the depth engine
depth out            east
AHB, ``hclk``,       south
``hresetn``
scan                 south  17 chains, 16 on ``clk`` and 1 on ``hclk``
``clk``, ``rst_n``   south  ``clk`` at the centre of the edge
==================== ====== ===========================================

The die is 219.13 x 169.56 um. The supply pins are the M9 straps of VDD and
VSS, 1.6 um at 10.8 um. Signals
use M2 to M7, so M8 and M9 over the block are free for the chip's grid. The
specification's static drop limit of 3% is shared between the block and the
chip: the block's own share is measured by sign-off with ideal supplies on its
M9 pins.

Timing
======

Port budgets are counted from the mean arrival of the clock at the block's
registers: 270 ps of input delay and 300 ps of output delay on both streams,
and 1.25 ns each way on the AHB port. ``s_axis_tready`` depends on
``s_axis_tuser`` in the same cycle, which is the block's one path from an
input port to an output port. The two clocks are asynchronous, and every
crossing inside the block goes through a two-flop synchroniser.

The clock tree's mean arrival at the port registers, which the chip's tree
must match, was measured by the sign-off run recorded in the run record of
the RTL freeze:

======== ========= ========= =========
Clock    SS        TT        FF
======== ========= ========= =========
``clk``  236 ps    175 ps    141 ps
``hclk`` 110 ps    81 ps     65 ps
======== ========= ========= =========

The Liberty views carry these latencies in their arcs from the clock pins.

Resets and scan
===============

Each reset must be held low for at least 16 ``clk`` cycles and 4 ``hclk``
cycles. Both reset pins are synchronised in both clock domains, on assertion
and on release, so they may come from any source. ``scan_en`` is 0 in
functional operation and selects the shift mode at 10 ns on both clocks. It
also drives the test enable of every clock gate.
