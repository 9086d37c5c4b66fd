=============================
Correction of release 1.7
=============================

Release 1.7 is release 1.6 with two RTL corrections and REVISION 0x107, laid
out anew on the outline and pins of 1.6 (plan, section Correction (release
1.7)). This record gives the two faults, their fixes and the bench cases
that now cover them, and the layout and sign-off figures against 1.6.
Bench figures come from ``make correction-regress`` and the two failing
cases at commit 9cf7fae. Sign-off figures come from the whole run of the
sign-off command with ``--record`` in ``make correction-signoff`` at commit
b1fb46d in the working build, and class and clock figures from the closure
reports of 1.6 and 1.7 on sign-off's own extraction.

Latency after a cut frame
=========================

A start of frame that arrives while lines are missing ends the frame short,
and the input stage pads the rest. In 1.6 the short frame was seen through
``sof_waiting``, a register set in the cycle after the start of frame
reached the head of the input buffer, so padding began two cycles after a
data beat in the same place would have entered the sample buffer. The last
output beat of the row before the cut also carries that row's last pixel,
a border pixel that lane 0 finishes in the first group of the next row,
here the first padded group. At one lane, frame 20 x 6 cut after three
rows, that beat moved 33 cycles after the beat that completes the windows
of its interior pixels, against the bound of 32.

In 1.7 the short frame is seen in the first cycle in which the start of
frame is held at the head, and the first padding beat enters the sample
buffer in that cycle. The bench's b2b run now also sends frames of depth 0
at widths 8, 20, 24, 36 and 64, each width once whole and then cut after
rows 2, 3 and 4, and checks the last beat of the row before each cut
against the bound and against the same beat of the whole frame.

=============================================== ========== ========== ==========
Row before a cut, worst latency (cycles)        LANES 1    LANES 2    LANES 3
=============================================== ========== ========== ==========
1.7 RTL with 1.6's input stage                  33         29         28
1.7                                             31         27         26
workload latency, 1.6 and 1.7                   31         27         25
workload frame, cycles, 1.6 and 1.7             308,364    154,444    103,457
=============================================== ========== ========== ==========

With 1.6's input stage the b2b run fails at every lane count and every
other run passes: at one lane on the bound (``ERROR latency of pixel (4, 1)
in frame 1 is 33 cycles``, 20 errors), at two and three lanes on the whole
frame (``ERROR last beat of row 1 before the cut of frame 1: latency 29
cycles, 27 in the whole frame``), since 29 and 28 are still inside the
bound (``make correction-latency-fails``).

Event word under rst_n
======================

The event counts cross from ``clk`` to ``hclk`` in ``event_hold`` by a
toggle handshake. In 1.6 the core reset cleared ``event_hold`` at the fifth
``clk`` edge after ``rst_n`` fell, 3.0 to 3.7 ns after the pin, while the
register port takes requests until ``core_reset_h`` is high, from the second
``hclk`` edge (up to 5 ns). A take after the clear copied zeros, inverted the
acknowledge and added nothing, so FRAME_COUNT missed a frame whose count had
already left the core. A take on the clearing edge could sample the 30 bits
while they change. The port cannot tell such a take from a count that was
never taken, so the bench could not see it, and the existing reset runs
allowed both.

In 1.7 ``event_hold`` has no reset. Every word that the core sends holds at
least one event, and the RTL now asserts that no word of zeros reaches the
counters. The crossings run first sweeps ``rst_n`` alone at the minimum
length, in sixths of a ``clk`` period over six ``hclk`` periods from 12
``clk`` cycles after a start of frame is accepted, 123 pulses, and reads
FRAME_COUNT after each: the same or one more.

============================================ ============ ============ ============
rst_n sweep, 123 pulses (seed 10)            LANES 1      LANES 2      LANES 3
============================================ ============ ============ ============
1.7: count arrived, lost                     73, 50       74, 49       71, 52
1.7 with the word's reset put back           assertion    assertion    assertion
                                             fails        fails        fails
============================================ ============ ============ ============

With the reset put back the crossings run fails on the assertion at every
lane count and every other run passes (``make correction-event-fails``). In
trials outside the project's make, 12 to 14 of the 123 pulses tripped it.

The snapshot word and the grid word were checked for the same cause.
``snap_hold`` and ``grid_rz_send`` have no reset. GRID_INDEX and GRID_XY are
cleared by ``fabric_reset_h`` at least 5 ns after ``hresetn`` falls, when the
core has stopped using a captured word for about 3 ns (plan, section Data
words under reset).

Layout
======

Synthesis of the 1.7 RTL with the released script gave 75,600 standard
cells of 11,009.1 um2 (1.6: 75,859 and 11,056.3). Solved from that area, the
floorplan would have given a die of 168.642 x 219.240 um, so the 1.7 scripts
hold 1.6's die::

    Outline: cells 11009.1 um2, 16 macros, core 164.484 x 215.190 um,
    die 168.804 x 219.510 um (height to width 1.3004), starting utilisation 62.85%

The first layout ran floorplan to GDS in 2 min 46 s, and every check of the
flow passed (placement, empty sites, router DRC, unrouted nets, setup and
hold at both corners). Its whole sign-off passed every check but the record,
which it had not written yet. Its abstract is byte for byte that of 1.6.

Interface as the SoC sees it
============================

The SoC balanced its clocks to 1.6's mean arrival at the registers. The
first layout's new ``hclk`` tree clocked the register port later than 1.6's
by 12.1 ps at SS and 10.0 ps at FF, while the worst AHB input kept 8.1 ps of
hold at FF (``ahb_hwdata[14]`` into ``u_regs.grid_rz_send[14]``), and scan
chain 16's input 8.6 ps in shift. As 1.6's balance sees them that is
-1.9 ps and -1.4 ps. The layout constraints of 1.7 (``correction/flow.sdc``)
lower the minimum input delay of every input on ``hclk`` to -14 ps for all
repairs, and the second layout, kept, has the figures below
(``make correction-check-interface``; slacks in ps at func)::

    class     check   released      new   shift  corrected
    in_depth  setup      189.9    188.5   -11.7      176.8   (clk)
    in_depth  hold        20.3     19.6    +6.5       26.1   (clk)
    in_reg    setup       47.4     43.6   -11.7       31.9   (clk)
    in_reg    hold        10.1     19.6    -0.8       18.8   (clk, hclk)
    reg_out   setup       96.5     85.0   +11.7       96.7   (clk)
    reg_out   hold        43.9     37.9    -6.5       31.4   (clk)
    INTERFACE CHECK PASSED

Hold repair against the lowered delay added about 930 cells, mostly
buffers on the write data's fan-out into the configuration and grid
registers (cell area +140 um2, power +0.22 mW). The ``hclk`` tree of the kept
layout is within 1.6 ps of 1.6's at every corner. The ``clk`` tree clocks the
registers 11.7, 8.4 and 6.5 ps earlier than 1.6's at SS, TT and FF; neither
tree is bounded, and the outputs' hold as 1.6's balance sees it is 31.4 ps
against 43.9 ps in 1.6, within the budget of 0.

Sign-off
========

=============================== ============== ============== ==============
Figure                          1.6            1.7, first     1.7, kept
=============================== ============== ============== ==============
synthesised cells               75,859         75,600         75,600
placed cells, spares apart      84,778         85,014         85,944
spare cells                     824            812            812
cell area (um2)                 13,050.6       13,065.5       13,205.9
wire (mm)                       509.2          522.5          525.5
setup at SS (ps)                +20.6          +15.9          +19.6
hold at FF (ps)                 +8.9           +7.7           +9.3
IR drop VDD, VSS                0.58%, 0.49%   0.56%, 0.65%   0.58%, 0.44%
power at the workload (mW)      80.28          80.01          80.23
SLVT share                      7.5%           8.9%           9.1%
mean ``clk`` arrival, SS (ps)   282.4          268.9          270.7
mean ``hclk`` arrival, FF (ps)  80.5           90.5           81.3
mutants, main and control       96.7%, 85%     93.3%, 85%     96.7%, 85%
idle against workload           5.9%           not run        6.1%
clock-tree slew, SS             66.1 ps        66.9 ps        62.9 ps
=============================== ============== ============== ==============

The kept layout's whole sign-off ended ``SIGNOFF PASS teesta_fpf_1_7: 30
passed``, with ``frozen`` (ports, pins, pin order and outline against the
1.6 final layout) and ``rebuilt`` among them. The first layout's mutant run
left a new survivor in the main draw, bit 15 of the back-projected Z stuck
at 0, which no case could reach because every grid pointed forward. The
geometry run now also plays a case whose rays point backward, and the kept
run catches it; the survivors are 31, 91, 94 and 100, as in 1.6.

Open and weak
=============

- The port cannot see a word taken as zeros, so the event-word case rests
  on the RTL's assertion, which holds in RTL runs only. Gate-level runs of
  the same bench check the counts alone.
- A take on the clearing edge, in silicon, is not simulated: RTL and
  gate-level runs have no metastability.
- The change-stage test on spare cells runs on the 1.6 layout, whose net
  names its list holds, and not on 1.7.
- The interface check reads func mode only. The scan inputs' hold in shift
  was read from the closure report (worst 16.3 ps, ``scan_in[4]`` on
  ``clk``), not judged by a check.
- The clock trees are not held to 1.6's; the SoC takes 1.7's timing models.
