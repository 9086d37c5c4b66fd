===========
Release 1.3
===========

Release 1.3 of ``teesta_fpf`` is the 1.2 layout with a clock gate on each
lane's threshold table (run record Power closure of release 1.3). It was
built and checked in a fresh clone with an empty ``build`` folder, beside the
project's lock so that sign-off compared the locked limits.

STEPS_TABLE

The final DEF files that ``make`` built in the clone are byte for byte those
of the working build: 1.0's, 1.1's and 1.2's as released, and 1.3's as the
record describes.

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

RELEASE_TEXT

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
