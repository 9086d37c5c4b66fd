===========
Release 1.7
===========

Release 1.7 of ``teesta_fpf`` is release 1.6 with two RTL corrections,
REVISION 0x107 and a new layout on 1.6's outline and pins (run record
Correction of release 1.7). It was built and checked in a fresh clone with
an empty ``build`` folder, beside the project's lock so that sign-off
compared the locked limits.

=========================================== ======== ======== ===============================
Step                                        Commit   Time     Result
=========================================== ======== ======== ===============================
``make``                                    b1fb46d  2,136 s  1.0 layout, 1.1 ECO, 1.2 layout,
                                                              1.3 edit, 1.4 grade, 1.5
                                                              change, 1.6 derivative, 1.7
                                                              correction, GDS and views of
                                                              all eight
``make signoff``                            c5aa5be  4,230 s  1.7: SIGNOFF PASS, 31 checks
                                                              passed, record and frozen among
                                                              them; every own check passed;
                                                              lock and rebuilt of 1.0 to 1.6
                                                              passed
the sign-off command on 1.7, ``--release``  4d53ce7  2,389 s  SIGNOFF PASS: 31 checks passed,
                                                              none pending
=========================================== ======== ======== ===============================

The final DEF files that ``make`` built in the clone are byte for byte those
of the working build, for 1.0 to 1.6 as released and for 1.7, and so are
the 1.7 LEF and Liberty views. ``make`` shared the machine with the working
build's recording run, which is why it took longer than 1.6's 832 s. The
commits between the steps changed the sign-off record and documents only,
and the clone took them with ``git pull`` before ``make signoff`` and while
``make signoff`` ran its own checks. The release run went beside those
checks, with an output folder of its own.

The release run, which allows nothing open::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        36 of 36 items passed, 405 s
    PASS  frozen       4 of 4 items passed, 464 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  drc          3 of 3 items passed, 1641 s
    PASS  ir           2 of 2 items passed, 1933 s
    PASS  gatesim      24 of 24 items passed, 2382 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_frame_cycles=3.0836e+05 bench_lanes=1 bench_latency_max=31 synth_cells=75600
    die_area_um2=37054 ... power_mw=80.226 period_ns=0.7407 setup_slack_ns=0.019559
    hold_slack_ns=0.009306 ... die_aspect=1.3004
    SIGNOFF PASS teesta_fpf_1_7: 31 passed; not applicable: antenna, levels, faults

Release 1.7 is signed off. The figures equal the recorded ones: setup +19.6
ps at 740.7 ps, hold +9.3 ps, power 80.23 mW, latency 31 cycles, 308,364
cycles a frame at one lane, and 1.6's die of 37,054 um2 at 1.3004 times as
tall as wide. ``frozen`` holds the ports, pin shapes, pin order and outline
to the 1.6 final layout.

The project's checks in ``make signoff``, each to its own log:

=========================================== ============================== ========
Check                                       Result                         Time
=========================================== ============================== ========
approved list at every stage, SLVT (28%)    PASS, 9.1%, spares apart       10 s
floorplan and pins from the abstract        FLOORPLAN CHECK PASSED         49 s
spare cells behind their gates              SPARE CHECK PASSED             14 s
views, no arc from input to output          all load cleanly               5 s
scan shift through every chain              SCAN CHECK PASSED              10 s
layout, synthesis netlist and RTL           EQUIVALENCE PROVED             51 s
idle power                                  PASSED, 6.1%                   1,374 s
four-state reset                            X CHECK PASSED                 21 s
depth inputs                                DEPTH INPUT CHECK PASSED       26 s
clock-tree slew at every pin                CLOCK SLEW PASSED (74 ps)      18 s
output FIFO level                           FIFO PROOF PASSED              99 s
interface as 1.6's balance sees it          INTERFACE CHECK PASSED         3 s
clock arrival and port classes              printed                        4 s
=========================================== ============================== ========

The closure summary's log ends on a blank line after the reports that it
prints, and the target passed. The 1.6 closure report that the interface
check reads was made first in the same run.

The lock and rebuilt checks of the seven older configurations, in the same
run::

    teesta_fpf rebuilt,lock: SIGNOFF PARTIAL teesta_fpf (not signed off): 2 passed
    teesta_fpf_eco rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_eco (not signed off): 2 passed
    teesta_fpf_1_2 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_2 (not signed off): 2 passed
    teesta_fpf_1_3 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_3 (not signed off): 2 passed
    teesta_fpf_1_4 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_4 (not signed off): 2 passed
    teesta_fpf_1_5 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_5 (not signed off): 2 passed
    teesta_fpf_1_6 rebuilt,lock: SIGNOFF PARTIAL teesta_fpf_1_6 (not signed off): 2 passed

The failing cases of the project's 1.7 checks ran in the working build on
the same layout at 4d53ce7 (``make correction-check-fails``, 639 s), and
each failed as it must: the bench on a copy that reads 0x106, the floorplan
check on the abstract with two pins swapped and with one on the wrong edge,
the spare check on a flop moved to the ``clk`` root, the slew check under a
limit 0.1 ps below the worst, the FIFO proof on a copy with 29 credits, the
interface check on a report whose output hold is 1 ps, the bench on the 1.6
input stage (b2b at LANES 1 to 3) and on the event word with its reset put
back (crossings at LANES 1 to 3). Not run in the clone: the whole sign-offs
of 1.0 to 1.6 (``make signoff-older``), whose layouts were built byte for
byte. CI ran alone afterwards in another fresh clone with an empty home
folder at 4d53ce7 and passed in 17.4 minutes (1.6's took 12.7).
