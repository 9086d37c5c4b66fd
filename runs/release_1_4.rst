===========
Release 1.4
===========

Release 1.4 of ``teesta_fpf`` is the 1.45 GHz grade of 1.3 with spare cells
(run record The 1.45 GHz grade of release 1.4). It was built and checked in
a fresh clone with an empty ``build`` folder, beside the project's lock so
that sign-off compared the locked limits.

=========================================== ======== ======== ===============================
Step                                        Commit   Time     Result
=========================================== ======== ======== ===============================
``make``                                    a8c7df9  1,614 s  1.0 layout, 1.1 ECO, 1.2 layout,
                                                              1.3 edit, 1.4 grade, GDS and
                                                              views of all five
``make signoff`` with ``--record``          ec22808  4,086 s  1.4: SIGNOFF PASS, 30 checks
                                                              passed, the record written;
                                                              every own check passed; lock
                                                              and rebuilt of 1.0 to 1.3
                                                              passed
the sign-off command on 1.4, ``--release``  c059925  2,269 s  SIGNOFF PASS: 31 checks passed,
                                                              none pending
=========================================== ======== ======== ===============================

``make`` ran beside the working build's sign-off of the same layout, so its
time is longer than it would be alone. The final DEF files that it built in
the clone are byte for byte those of the working build, for 1.0, 1.1, 1.2
and 1.3 as released and for 1.4; the GDS files differ only in their time
stamps, as for every release. The commits between the build and the
recording run changed the scan shift check (spare flops named by a pattern),
the GDS step's log folder, the test-case generator's README text and the
documents, and no layout input; the clone took them with ``git pull``.
Between the two sign-off steps the commits added the recorded figures and
documents. The release run went beside the recording run's own checks, with
an output folder of its own.

The recording run's sign-off of 1.4 passed every check, and wrote the
figures that the release run holds it to::

    PASS  frozen       4 of 4 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 496 s
    PASS  power        4 of 4 items passed, 2091 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS teesta_fpf_1_4: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... power_mw=85.248 period_ns=0.6896 setup_slack_ns=0.011866 hold_slack_ns=0.0083 ...

The release run, which allows nothing open::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 519 s
    PASS  clocks       16 of 16 items passed, 1069 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS teesta_fpf_1_4: 31 passed; not applicable: antenna, levels, faults

Release 1.4 is signed off. ``frozen`` holds ports, pins, pin order and
outline to the 1.1 final layout, ``equiv`` and ``rtl`` prove the final
netlist against the grade's synthesis netlist and RTL, and the figures
equal the recorded ones: setup +11.9 ps at 689.6 ps, hold +8.3 ps, power
85.248 mW, latency 31 cycles and 308,364 cycles a frame at one lane.

The project's checks in the recording run, each to its own log:

======================================= ============================ ========
Check                                   Result                       Time
======================================= ============================ ========
approved list and SLVT share (28%)      PASS, 11.4% without spares   5 s
floorplan and scan structure            FLOORPLAN CHECK PASSED       62 s
spare cells                             SPARE CHECK PASSED           15 s
views, no arc from input to output      all load cleanly             5 s
scan shift through every chain          SCAN CHECK PASSED            10 s
equivalence, layout to synthesis to RTL EQUIVALENCE PROVED           51 s
idle power                              PASSED, 6.3%                 1,518 s
four-state reset                        X CHECK PASSED               18 s
depth inputs, clock arrival printed     DEPTH INPUT CHECK PASSED     26 s
outline and pins against 1.1            as in the 1.1 final layout   6 s
======================================= ============================ ========

The idle check gives 51.075 mW for the standard cells under the workload on
its own frame window and 3.204 mW in idle, a ratio of 6.3% (1.3: 44.772,
2.680 mW and 6.0%). The depth-input check reads +166.2 ps at SS against
150, and the lock and rebuilt checks of 1.0, 1.1, 1.2 and 1.3 passed in
the same run (two checks each).

Continuous integration
======================

CI alone in a fresh clone with an empty home folder, at ec22808, passed in
1,114 s (18.6 minutes). Minutes from the start of each part:

======================================================= ====== ======
Part                                                    Start  Length
======================================================= ====== ======
function: lock, design, bench, coverage, mutants         0.2    5.2
flow: reference model check                              0.2    1.2
flow: cell list and the checks' failing cases            1.3    0.5
flow: synthesis                                          1.8    0.7
flow: floorplan to placement with spare cells            2.5    1.0
flow: sign-off's early check                             3.5    4.3
flow: floorplan, cell and spare checks of the placement  7.8    1.0
flow: clock tree, routing, fill, ECO, GDS                8.8    2.9
flow: sign-off's slack check                             11.7   5.9
flow: equivalence of the routed layout                   17.6   1.0
======================================================= ====== ======

Two earlier CI runs of this work stopped: one on the test-case README, which
the model check regenerates and which had been edited by hand (the
generator now writes the new line), and one on the GDS step, whose log
folder a build of the grade alone had not made.

What was not run
================

The whole sign-off runs of 1.0 to 1.3 (``make signoff-older``) were not
repeated; their layouts and views are the released ones, as above. The
SRAMs are typical-only and their power, drop and paths are estimates, and
sign-off's DRC samples windows of the die.
