===========
Release 1.0
===========

Release 1.0 of ``teesta_fpf`` is commit 0eb55f4 (RTL frozen at f09866f, one
lane). It was built and signed off in a fresh clone with an empty ``build``
folder, beside the project's lock so that sign-off compared the locked
limits, in three steps on the same layout:

=================================== ======== ======== ====================================
Step                                Commit   Time     Result
=================================== ======== ======== ====================================
``make``                            6911d25  147 s    every stage, GDS and views
``make signoff`` with ``--record``  6911d25  2,789 s  SIGNOFF PASS, every own check passed
the sign-off command, ``--release`` 0eb55f4  1,703 s  SIGNOFF PASS
=================================== ======== ======== ====================================

The second step was ``make signoff SIGNOFF_FLAGS=--record`` and the third
``signoff run signoff/teesta_fpf.toml --release``.

Between the second and the third step only ``runs/signoff.csv`` changed, to
the figures that the recording run wrote, so nothing was rebuilt. The final
DEF is byte for byte the one that passed sign-off at 8ba4fbc.

Sign-off
========

The recording run ended::

    signoff: SIGNOFF PASS teesta_fpf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check-cells: PASS (3 s)
    check-vt: PASS (3 s)
    check-floorplan: FLOORPLAN CHECK PASSED (34 s)
    check-views: views: all load cleanly (4 s)
    scan-check: SCAN CHECK PASSED (5 s)
    equiv: EQUIVALENCE PROVED (40 s)
    idle-power: IDLE POWER CHECK PASSED (983 s)
    xcheck: X CHECK PASSED (7 s)

The release run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS teesta_fpf: 30 passed; not applicable: frozen, antenna, levels, faults

Four checks had nothing to judge. Nothing is frozen, since the design has no
ECO patch. The kit has no antenna rules. The block has no hardened sub-block.
The project lists no faults of its own. The lock check compared the locked
limits, outline goals included, the rebuilt check found the committed LEF and
both timing models equal to the ones just built, and the record check found
the figures within 2% of the recorded ones.

Figures
=======

================================================ ============= ==============
Figure                                           Limit         Release run
================================================ ============= ==============
setup, func, SS                                  >= 0          +22.7 ps
hold, func, FF                                   >= 0          +6.3 ps
hold, shift, FF                                  >= 0          +8.5 ps
``s_axis_tuser`` to ``s_axis_tready``, SS setup  >= 0          +67.5 ps
``s_axis_tuser`` to ``s_axis_tready``, FF hold   >= 0          +29.5 ps
port skew, clk                                                 11.0 ps
mean clock arrival, clk at SS, TT, FF                          236, 175, 141 ps
static drop, VDD and VSS                         3%            0.86%, 0.84%
power at the workload                                          83.35 mW
idle power against workload standard cells       15%           5.5%
SLVT share                                       28%           10.1%
cells outside the approved list                  0             0
die area                                         37,250 um2    37,156 um2
die aspect                                       1.29 to 1.31  1.292
synthesised and final standard cells                           76,863, 85,023
router and DRC markers                           0             0, 0
coverage, lines and branches                     90%           99.9%, 98.1%
mutants, all and control                         85%, 70%      93%, 90%
latency, workload and worst                      32            26, 28
================================================ ============= ==============

The arc from ``s_axis_tuser`` to ``s_axis_tready`` is read from sign-off's
timing record. The router's timer gives it 27.5 ps and 6.2 ps, because it
counts the reference register's latency late at one end and early at the
other (run record Closure report).

Views
=====

``make check-views`` loaded each view in a fresh session, and none gave a
warning or an error::

    VIEW lef: teesta_fpf, 219.132 x 169.560 um, 271 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    VIEW lib: teesta_fpf_slow/teesta_fpf, 269 pins, 523 timing arc sets
    VIEW lib: teesta_fpf_fast/teesta_fpf, 269 pins, 523 timing arc sets
    VIEW sdc: 2 clocks (clk hclk), 85039 instances in the netlist
    VIEW sdc: 2 clocks (clk hclk), 85039 instances in the netlist

The LEF was read with the technology LEF, each Liberty in the timer, and each
mode's SDC (``func``, then ``shift``) against the final netlist, where an
unmatched object gives a warning. ``make check-views-fails`` shows the check
failing on a copy of the functional SDC that names a port the netlist lacks::

    [WARNING STA-0366] port 's_axis_tuser_missing' not found. Near it: s_axis_tuser.

Both timing models carry the arc from ``s_axis_tuser`` to ``s_axis_tready`` as
a combinational, negative-unate arc (``timing_type : combinational``). The
LEF counts the two supply pins that Liberty leaves out.

Equivalence
===========

The final netlist was proved equal to the synthesised one in 3 s, with
registers paired, and the synthesised netlist to the RTL in 34 s, with
registers free, from the reset of both domains, with ``scan_en`` held at 0
and RTL unknowns read as don't-care.

What is not checked
===================

- The DRC deck of the sign-off command runs on 75 of the die's 374 windows,
  drawn by a seed. The default draw passed here, and seeds 2 and 3 passed
  before on the same layout, so at most 225 windows have been through it.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins, without device extraction, and took the SRAMs as their LEF
  pins. The kit has no antenna rules.
- The SRAMs have a typical view only. Every path to or from them, their
  power and the drop that includes it are estimates.
- The default mutant draw leaves four survivors (25, 30, 90 and 97) and a
  second draw three. The testbench notes explain each, and list the bench's
  weaknesses. A later whole run of the same checkout caught 29 of 30 and
  proved 3 equivalent (96.7%), with survivors 30, 90 and 97: the sign-off
  command proved mutant 25 equivalent there and not here. The figure of the
  default draw is therefore 93% to 96.7% over the runs made, and mutant 25's
  proof decides it. Mutant 25 forces a bit of the last-beat number to 1 in
  the input stage's comparison for a frame's first beat with ``tlast``, which
  a stored ``WIDTH`` of at least 8 never makes true. The testbench notes give
  that reason.
- Equivalence holds with ``scan_en`` at 0. The chains were checked by a
  gate-level shift through each of them, not by a proof.
- Dynamic drop and electromigration were not analysed.
