===========
Release 1.6
===========

Release 1.6 of ``teesta_fpf`` is the portrait derivative of 1.5 for a second
SoC (run record Portrait derivative of release 1.6). It was built and
checked in a fresh clone with an empty ``build`` folder, beside the
project's lock so that sign-off compared the locked limits.

=========================================== ======== ======== ===============================
Step                                        Commit   Time     Result
=========================================== ======== ======== ===============================
``make``                                    f47d630  832 s    1.0 layout, 1.1 ECO, 1.2 layout,
                                                              1.3 edit, 1.4 grade, 1.5
                                                              change, 1.6 derivative, GDS and
                                                              views of all seven
``make signoff``                            f47d630  3,706 s  1.6: SIGNOFF PASS, 30 checks
                                                              passed, record among them; every
                                                              own check passed, the change-
                                                              stage test and its failing case
                                                              among them; lock and rebuilt of
                                                              1.0 to 1.5 passed
the sign-off command on 1.6, ``--release``  9757002  1,914 s  SIGNOFF PASS: 30 checks passed,
                                                              none pending
=========================================== ======== ======== ===============================

The final DEF files that ``make`` built in the clone are byte for byte those
of the working build, for 1.0 to 1.5 as released and for 1.6. The one commit
between the steps changed the plan only (its CI minutes), and the clone took
it with ``git pull`` while ``make signoff`` ran its own checks. The release
run went beside those checks, with an output folder of its own.

The release run, which allows nothing open::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  drc          3 of 3 items passed, 1134 s
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  gatesim      24 of 24 items passed, 1910 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_frame_cycles=3.0836e+05 bench_lanes=1 bench_latency_max=31 synth_cells=75859
    die_area_um2=37054 ... power_mw=80.28 period_ns=0.7407 setup_slack_ns=0.02056
    hold_slack_ns=0.00889 ... die_aspect=1.3004
    SIGNOFF PASS teesta_fpf_1_6: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.6 is signed off. The figures equal the recorded ones: setup +20.6
ps at 740.7 ps, hold +8.9 ps, power 80.28 mW, latency 31 cycles, 308,364
cycles a frame at one lane, and a die of 37,054 um2 at 1.3004 times as tall
as wide. ``frozen`` does not apply, since 1.6 is a new layout with no start.

The project's checks in ``make signoff``, each to its own log:

=========================================== ============================== ========
Check                                       Result                         Time
=========================================== ============================== ========
approved list at every stage, SLVT (28%)    PASS, 7.5%, spares apart       7 s
floorplan and pins from the abstract        FLOORPLAN CHECK PASSED         37 s
spare cells behind their gates              SPARE CHECK PASSED             9 s
views, no arc from input to output          all load cleanly               4 s
scan shift through every chain              SCAN CHECK PASSED              6 s
layout, synthesis netlist and RTL           EQUIVALENCE PROVED             32 s
idle power                                  PASSED, 5.9%                   807 s
four-state reset                            X CHECK PASSED                 14 s
depth inputs                                DEPTH INPUT CHECK PASSED       20 s
clock-tree slew at every pin                CLOCK SLEW PASSED (74 ps)      10 s
output FIFO level                           FIFO PROOF PASSED              64 s
change test: routing, LVS, slack, clocks    PASS, PASS, PASS, PASS         892 s
change test: layout against its netlist     EQUIVALENCE PROVED             8 s
change test with the gate left tied         refused (NOT-EQUIVALENT)       20 s
clock arrival and port classes              printed                        2 s
=========================================== ============================== ========

The change test's log ends on its last command, since the target prints
the sign-off lines before it, and the closure summary's log ends on a blank
line after the reports that it prints. Both targets passed.

The lock and rebuilt checks of the six older configurations, in the same
run::

    teesta_fpf rebuilt,lock: SIGNOFF PARTIAL teesta_fpf (not signed off): 2 passed
    teesta_fpf_eco rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_eco (not signed off): 2 passed
    teesta_fpf_1_2 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_2 (not signed off): 2 passed
    teesta_fpf_1_3 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_3 (not signed off): 2 passed
    teesta_fpf_1_4 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_4 (not signed off): 2 passed
    teesta_fpf_1_5 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_5 (not signed off): 2 passed

The failing cases of the project's 1.6 checks ran in the working build on
the same layout at aef36cb (``make portrait-check-fails``, 571 s), and each
failed as it must: the bench on a copy that reads 0x105, the floorplan
check on the abstract with two pins swapped and with one on the wrong edge,
the spare check on a flop moved to the ``clk`` root, the slew check under a
limit 0.1 ps below the worst, the FIFO proof on a copy with 29 credits,
sign-off's routing and LVS checks on the changed layout with a pin moved to
a tie net, and the stage and the netlist script on two wrong lists. Not run
in the clone: the whole sign-offs of 1.0 to 1.5 (``make signoff-older``),
whose layouts were built byte for byte.
