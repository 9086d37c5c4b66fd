===========
Release 1.5
===========

Release 1.5 of ``teesta_fpf`` is the metal-only change of 1.4 that adds
flag-only mode and the REVISION register (run record Metal-only change of
release 1.5). It was built and checked in a fresh clone with an empty
``build`` folder, beside the project's lock so that sign-off compared the
locked limits.

=========================================== ======== ======== ===============================
Step                                        Commit   Time     Result
=========================================== ======== ======== ===============================
``make``                                    e8fddf1  969 s    1.0 layout, 1.1 ECO, 1.2 layout,
                                                              1.3 edit, 1.4 grade, 1.5
                                                              change, GDS and views of all
                                                              six
``make signoff`` with ``--record``          c0deebd  4,696 s  1.5: SIGNOFF PASS, 30 checks
                                                              passed, the record written
                                                              (equal to the committed one);
                                                              every own check passed; lock
                                                              and rebuilt of 1.0 to 1.4
                                                              passed
the sign-off command on 1.5, ``--release``  edc56bb  2,487 s  SIGNOFF PASS: 31 checks passed,
                                                              none pending
=========================================== ======== ======== ===============================

The final DEF files that ``make`` built in the clone are byte for byte those
of the working build, for 1.0 to 1.4 as released and for 1.5; the GDS files
differ only in their time stamps, as for every release. The commits between
the steps changed documents only, and the clone took them with ``git pull``.
The release run went beside the recording run's own checks, with an output
folder of its own, so both took longer than alone.

The recording run's sign-off of 1.5::

    PASS  frozen       14 of 14 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 511 s
    PASS  power        4 of 4 items passed, 1846 s
    SIGNOFF PASS teesta_fpf_1_5: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... power_mw=85.246 period_ns=0.6896 setup_slack_ns=0.011925 hold_slack_ns=0.00803 ...

The release run, which allows nothing open::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       14 of 14 items passed, 542 s
    PASS  rtl          7 of 7 items passed, 1669 s
    PASS  gatesim      24 of 24 items passed, 2469 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS teesta_fpf_1_5: 31 passed; not applicable: antenna, levels, faults

Release 1.5 is signed off. ``frozen`` holds the base layers, clock tree,
ports, pins, pin order and outline and the layers M6 to M9 and V5 to V8 to
the 1.4 final layout, with 0 cells added, removed, resized or moved;
``equiv`` and ``rtl`` prove the final netlist against the 1.5 synthesis
netlist and RTL; and the figures equal the recorded ones: setup +11.9 ps at
689.6 ps, hold +8.0 ps, power 85.246 mW, latency 31 cycles and 308,364
cycles a frame at one lane.

The project's checks in the recording run, each to its own log:

========================================= ============================== ========
Check                                     Result                         Time
========================================= ============================== ========
approved list and SLVT share (28%)        PASS, 11.4%, used spares in    5 s
floorplan and scan structure              FLOORPLAN CHECK PASSED         68 s
spare cells against the change list       SPARE CHECK PASSED             17 s
views, no arc from input to output        all load cleanly               5 s
scan shift through every chain            SCAN CHECK PASSED              14 s
layout, synthesis netlist, bridge, RTL    EQUIVALENCE PROVED             213 s
1.5 against 1.4 under the two conditions  EQUIVALENCE PROVED             40 s
idle power                                PASSED, 6.3%                   1,634 s
four-state reset                          X CHECK PASSED                 15 s
depth inputs                              DEPTH INPUT CHECK PASSED       16 s
clock arrival within 1 ps of 1.4's        ARRIVAL CHECK PASSED           339 s
interface against 1.4                     INTERFACE CHECK PASSED         3 s
masks against 1.4                         PASSED: V1 to V4, M2 to M5     84 s
                                          changed
========================================= ============================== ========

The arrival check's time includes the closure report of 1.5 on sign-off's
extraction, which it builds first. The same checks passed in the working
build's recording run at e6feb3b, where CI alone in a fresh clone with an
empty home folder then passed in 21.6 minutes at e8fddf1.
