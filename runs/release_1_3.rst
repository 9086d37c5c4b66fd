===========
Release 1.3
===========

Release 1.3 of ``teesta_fpf`` is the 1.2 layout with a clock gate on each
lane's threshold table (run record Power closure of release 1.3). It was
built and checked in a fresh clone with an empty ``build`` folder, beside the
project's lock so that sign-off compared the locked limits.

=========================================== ======== ======== ===============================
Step                                        Commit   Time     Result
=========================================== ======== ======== ===============================
``make``                                    161144d  724 s    1.0 layout, 1.1 ECO, 1.2 layout,
                                                              1.3 edit, GDS and views of all
                                                              four
``make signoff`` with ``--record``          cd1ac71  4,108 s  1.3: SIGNOFF FAIL, 29 checks
                                                              passed, ``rebuilt`` failed on
                                                              the slow timing model; every
                                                              own check passed; lock and
                                                              rebuilt of 1.0, 1.1 and 1.2
                                                              passed
the sign-off command on 1.3, ``--release``  53f27fd  2,375 s  SIGNOFF PASS: 31 checks passed,
                                                              none pending
=========================================== ======== ======== ===============================

The final DEF files that ``make`` built in the clone are byte for byte those
of the working build: 1.0's, 1.1's and 1.2's as released, and 1.3's as the
record describes. Between the build and the recording run the commits
restored the sign-off targets to the make include (cd1ac71) and changed no
layout input; the clone took them with ``git pull``. Between the two
sign-off steps the commits replaced the slow timing model and added the
recorded figures; no layout or RTL input changed.

The recording run's sign-off of 1.3 failed on one item::

    FAIL  rebuilt      2 of 3 items passed, 1 s
            fail views/teesta_fpf_1_3_slow.lib: 1 entries differ from build/power/flow/views/teesta_fpf_slow.lib: (its groups)
    SIGNOFF FAIL teesta_fpf_1_3 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The committed slow timing model was that of the first 1.3 layout. Each view
step of the working build had rewritten the header of every file in the
views folder, so the slow model looked newer than the layout and was not
made again, while the clean build made it from the edited layout. The view
steps now mark only their own files, and the committed model is the one
that the clean build gives (69d7cc3). Every other check of that run passed,
``goals`` among them with the standard cells at 41.790 mW against 42.140.

The release run, which allows nothing open, passed::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 490 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS teesta_fpf_1_3: 31 passed; not applicable: antenna, levels, faults

Release 1.3 is signed off. The goals hold: standard cells 41.790 mW against
42.140 allowed, total power 78.574 mW, SRAMs 36.784 mW and the workload
240,283 ns, against 1.1's 83.610 mW, 36.787 mW and 240,283 ns. ``frozen``
holds ports, pins, pin order and outline to the 1.1 final layout, and
``equiv`` and ``rtl`` prove the final netlist against the 1.3 synthesis
netlist and the patched RTL. Setup is +9.2 ps and hold +8.1 ps.

The project's checks in the recording run, each to its own log:

======================================= ============================ ========
Check                                   Result                       Time
======================================= ============================ ========
approved list and SLVT share (10.4%)    PASS, 7.6%                   5 s
floorplan and scan structure            FLOORPLAN CHECK PASSED       60 s
views, no arc from input to output      all load cleanly             14 s
scan shift through every chain          SCAN CHECK PASSED            10 s
equivalence, layout to synthesis to RTL EQUIVALENCE PROVED           74 s
idle power                              PASSED, 6.0%                 1,243 s
four-state reset                        X CHECK PASSED               12 s
clock arrival and depth inputs          ARRIVAL CHECK PASSED         380 s
interface against 1.1                   INTERFACE CHECK PASSED       2 s
======================================= ============================ ========

The idle check gives 44.772 mW for the standard cells under the workload
on its own frame window and 2.680 mW in idle, a ratio of 6.0% (1.2: 45.305,
2.679 mW and 5.9%).

The lock and rebuilt checks of 1.0, 1.1 and 1.2 passed in the same run
(two checks each). The whole sign-off runs of 1.0, 1.1 and 1.2 (``make
signoff-older``) were not repeated for this release; their layouts and
views are the released ones, as above.
