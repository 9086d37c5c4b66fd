===========
Release 1.1
===========

Release 1.1 of ``teesta_fpf`` is the 1.0 layout with the input-buffer ECO
(run record ECO of release 1.1: the input buffer). It was built and signed
off in a fresh clone with an empty ``build`` folder, beside the project's lock
so that sign-off compared the locked limits.

=========================================== ======== ======== ===============================
Step                                        Commit   Time     Result
=========================================== ======== ======== ===============================
``make``                                    5a78bc5  366 s    1.0 layout, 1.1 ECO, GDS and
                                                              views of both
``make signoff`` with ``--record``, 1.1     5a78bc5  3,600 s  29 checks passed, ``gatesim``
                                                              timed out on one run; every own
                                                              check passed
the sign-off command on 1.1, ``--release``  8840a93  2,242 s  SIGNOFF PASS
``make signoff-released``, the 1.0 part     8840a93  1,464 s  29 checks passed, ``rebuilt``
                                                              failed on a pattern that also
                                                              matched 1.1's models, and
                                                              passed once they were named;
                                                              every own check passed
=========================================== ======== ======== ===============================

The 1.0 layout that ``make`` built is byte for byte the one that release 1.0
signed off, and so is the 1.1 layout the one that the ECO gave in the working
build. ``make signoff`` runs 1.1 first. Its ``gatesim`` check ran the bench's
limits run (197,388 input beats) on the final netlist from a third random
start and had no verdict after the command's 20 minutes, while a test of
the continuous integration ran on the same machine beside it. The same run
had passed from the other three starts, and from all four on the synthesis
netlist, and the whole run at 34d2b03 (below) passed it. The 1.1
configuration now doubles every time-out (``patience = 2``), and the release
run is a whole run of that configuration on the same build. The 1.0 part of
``make signoff`` was stopped by hand when it began, to leave the machine to the
release run, and it ran again after that (section Release 1.0 below).

Between the second and the third step the commits changed the
configuration's time-outs, the documents and records, and moved the ECO's
common rerouting into a file of its own. A rebuild of the ECO with that
change gave the same DEF and SPEF byte for byte, so nothing was rebuilt for
the release run.

An earlier clean checkout at 34d2b03 ran ``make signoff`` with ``--record``
on the same 1.1 layout: 29 checks passed, ``gatesim`` among them (22 of 22),
and ``rebuilt`` failed on the committed slow timing model, which had been
written from an earlier layout of the ECO. The committed LEF and timing
models were then renewed from that clean build (733b58b), and its recorded
figures are those in ``runs/signoff.csv``.

Sign-off
========

The release run, ``signoff run signoff/teesta_fpf_eco.toml --release``,
ended::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 407 s
            note: placement: frozen.except allows 874 changes
            note: clock_tree: frozen.except allows 78 changes
    PASS  gatesim      22 of 22 items passed, 2224 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS teesta_fpf_eco: 31 passed; not applicable: antenna, levels, faults

Every other check passed too. Three had nothing to judge: the kit has no
antenna rules, the block has no hardened sub-block, and the project lists no
faults of its own. The lock check compared the locked limits, the rebuilt
check found the committed LEF and both timing models of 1.1 equal to the ones
just built, and the record check found the figures within 2% of the recorded
ones.

The own checks of the recording run at 5a78bc5 ended::

    eco-check-check-vt: PASS (5 s)
    eco-check-floorplan: FLOORPLAN CHECK PASSED (44 s)
    eco-check-views: views of 1.1: all load cleanly, with no arc from an input port to an output port (10 s)
    eco-check-scan-check: SCAN CHECK PASSED (9 s)
    eco-check-equiv: EQUIVALENCE PROVED (78 s)
    eco-check-idle-power: IDLE POWER CHECK PASSED (1104 s)
    eco-check-xcheck: X CHECK PASSED (11 s)

Figures
=======

================================================ ============= ==============
Figure                                           Limit         1.1
================================================ ============= ==============
setup, func, SS                                  >= 0          +19.1 ps
hold, func, FF                                   >= 0          +6.3 ps
hold, shift, FF                                  >= 0          +9.0 ps
depth input to register, func SS                 >= 150 ps     +167.4 ps
arc from an input port to an output port         none          none
port skew, clk                                                 13.2 ps
mean clock arrival, clk at SS, TT, FF                          237, 175, 141 ps
static drop, VDD                                 3%            0.86%
power at the workload                                          83.61 mW
idle power against workload standard cells       15%           5.5%
SLVT share                                       28%           10.4%
cells outside the approved list                  0             0
die area                                         37,250 um2    37,156 um2
die aspect                                       1.29 to 1.31  1.292
start cells moved, resized, removed, added       frozen table  0, 0, 874, 78
synthesised (patched RTL) and final std. cells                 75,842, 85,807
router and DRC markers                           0             0, 0
coverage, lines and branches                     90%           99.9%, 98.1%
mutants, all and control                         85%, 70%      96.7%, 90%
frame, 640 x 480 at one lane                     310,000       308,364 cycles
latency, workload and worst                      32            31, 31
================================================ ============= ==============

The depth-input figure is the layout tool's on the sign-off command's own
extraction (``make eco-closure-report`` with ``CLOSURE_PARASITICS=signoff``),
since the command reports no figure by class. The scan chains hold 835 or 836
flops on ``clk`` and 325 on ``hclk``, and the shift check passed through every
one. The idle window of the power check is 267 cycles, and the SRAMs' 2.062
mW is most of the 2.735 mW drawn in idle.

What is not checked
===================

- The DRC deck samples 75 of the die's 374 windows a run, and the default
  draw passed here.
- The kit has no LVS deck and no antenna rules, and the SRAMs have a typical
  view only, so their paths, power and drop are estimates.
- The default mutant draw leaves one survivor in the changed input stage
  (``snap_req_q`` in its busy term) and two in unchanged RTL; the 1.1 bench
  notes explain each.
- Equivalence holds with ``scan_en`` at 0. The chains were checked by a
  gate-level shift, not by a proof.
- The one-lane block is the one built. At three lanes the input buffer's
  frame time is 0.1% over the throughput goal (the block plan, section Input
  buffer (release 1.1)).

Release 1.0
===========

``make signoff-released``, the 1.0 part of ``make signoff``, then ran in the
same clone on the 1.0 layout, byte for byte the one of release 1.0 (commit
8840a93, 1,464 s for the sign-off command)::

    FAIL  rebuilt      1 of 2 items passed, 0 s
            fail views/teesta_fpf_*.lib: 4 files are committed and 2 built: teesta_fpf_1_1_fast.lib, teesta_fpf_1_1_slow.lib
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL teesta_fpf (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The 1.0 configuration held its timing models to ``views/teesta_fpf_*.lib``,
which now also matches the committed models of 1.1. The configuration names
its two models instead (762743b), and ``--only rebuilt,lock`` on the same
build then passed::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s

Every other check of 1.0 passed, and the record check found its figures
within 2% of those recorded for its release.
The own checks of 1.0 ended::

    check-cells: PASS (4 s)
    check-vt: PASS (2 s)
    check-floorplan: FLOORPLAN CHECK PASSED (25 s)
    check-views: views: all load cleanly (4 s)
    scan-check: SCAN CHECK PASSED (7 s)
    equiv: EQUIVALENCE PROVED (39 s)
    idle-power: IDLE POWER CHECK PASSED (765 s)
    xcheck: X CHECK PASSED (6 s)

