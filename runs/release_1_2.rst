===========
Release 1.2
===========

Release 1.2 of ``teesta_fpf`` is the 1.1 netlist laid out anew for lower
power (run record Power recovery of release 1.2). It was built and checked
in a fresh clone with an empty ``build`` folder, beside the project's lock so
that sign-off compared the locked limits.

=========================================== ======== ======== ===============================
Step                                        Commit   Time     Result
=========================================== ======== ======== ===============================
``make``                                    6b5e94f  686 s    1.0 layout, 1.1 ECO, 1.2 layout,
                                                              GDS and views of all three
``make signoff`` with ``--record``          6b5e94f  4,394 s  1.2: SIGNOFF OPEN, 29 checks
                                                              passed, the power goal open;
                                                              every own check passed; lock
                                                              and rebuilt of 1.0 and 1.1
                                                              passed
the sign-off command on 1.2, ``--release``  7bc28e0  2,298 s  SIGNOFF FAIL: 30 checks passed,
                                                              ``goals`` failed on the power
                                                              goal alone
=========================================== ======== ======== ===============================

The final DEF files that ``make`` built in the clone are byte for byte those
of the working build: 1.0's and 1.1's as released (1.1's is the layout whose
power is the baseline), and 1.2's as the record describes. Between the two
sign-off steps the commits added the recorded figures and the documents and
records; no source, script or configuration changed.

Release 1.2 is not signed off. The release run, which allows nothing open,
failed on one item::

    FAIL  goals        9 of 10 items passed, 0 s
            fail standard_cell_power_mw: 42.286 (at most 42.14)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL teesta_fpf_1_2 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Every other check passed, ``lock``, ``frozen`` (ports, pins, pin order and
outline of the 1.1 final layout), ``rebuilt``, ``equiv``, ``rtl``, ``power``,
``ir``, ``clocks`` and ``record`` among them, and the other goals held: total
power 79.07 mW, SRAMs 36.784 mW and the workload 240,283 ns against 1.1's
83.61 mW, 36.787 mW and 240,283 ns. The standard cells are 42.286 mW against
42.140 mW allowed, and the item stands in ``signoff/pending`` with its
figure and cause.

The project's checks in the recording run, each to its own log:

======================================= ============================ ========
Check                                   Result                       Time
======================================= ============================ ========
approved list and SLVT share (10.4%)    PASS, 7.6%                   4 s
floorplan and scan structure            FLOORPLAN CHECK PASSED       49 s
views, no arc from input to output      all load cleanly             13 s
scan shift through every chain          SCAN CHECK PASSED            9 s
equivalence, layout to synthesis to RTL EQUIVALENCE PROVED           93 s
idle power                              PASSED, 5.9%                 1,507 s
four-state reset                        X CHECK PASSED               14 s
clock arrival and depth inputs          ARRIVAL CHECK PASSED         301 s
======================================= ============================ ========

The lock and rebuilt checks of 1.0 and 1.1 passed in the same run (two
checks each). The whole sign-off runs of 1.0 and 1.1 (``make
signoff-older``) were not repeated for this release; their layouts and views
are the released ones, as above.
