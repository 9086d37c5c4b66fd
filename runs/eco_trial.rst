=========
ECO trial
=========

The ECO stage repairs the routed database where an end misses its margins,
and passes it through where every end meets them. With the released margins
of 0 ps every end meets them, so the stage had never repaired anything. This
record covers two changes to the stage and a trial that makes it work.

Parasitics
==========

The stage used sign-off's extraction under ``build/signoff`` whenever those
files were newer than ``7_final.odb``. Sign-off extracts the final layout
(``8_eco``), and the ECO's make rule did not list the files. After one sign-off
run, a rerun of the ECO would have repaired ``7_final`` against the
parasitics of ``8_eco``, and two clean builds could differ by whether a
sign-off ran in between.

The stage now reads ``7_final.spef``, the finishing stage's own extraction of
the database that the ECO starts from, at both corners, and make lists it as
an input. On the current layout the finishing stage and sign-off agree within
1.3 ps on the worst setup and hold (21.4 and 5.0 ps against 22.7 and 6.3 ps).

Trial
=====

``make eco-trial`` copies ``7_final`` and its extraction to ``build/eco_trial``
and runs the committed ECO script there with raised margins. The released
database does not use it. We ran it on the clean build at commit a83ba26,
whose final database is the one that was signed off, with 30 ps of setup
margin and 10 ps of hold margin. That is above the worst slacks of 21.4 ps
(setup, SS) and 5.0 ps (hold, FF)::

    ECO: ends below the margins: setup_slow 48 hold_slow 0 setup_fast 0 hold_fast 9
    ECO: 110 cells new, resized or removed, 84922 held, 396 nets touched
    Router DRC: 0 markers on routed nets, 0 between fixed shapes alone
    Timing after the ECO at slow: setup 29.6 ps (TNS 0.0), hold 11.2 ps (TNS 0.0)
    Timing after the ECO at fast: setup 80.2 ps (TNS 0.0), hold 3.4 ps (TNS 0.0)
    ECO: ends below the margins after extraction: setup_slow 3 hold_slow 0 setup_fast 0 hold_fast 1

Setup repair resized 103 cells on the 48 ends in the covariance and the
back-projection, and hold repair added 9 buffers on 8 of the 9 hold ends. Only
the new and resized cells were legalised, with every other cell locked, and
the 396 nets that they touch were rerouted. The placement check, the router's
own DRC check and the unrouted-net count all passed.

================================ ========== ==========
Figure                           Before     After
================================ ========== ==========
worst setup, SS                  21.4 ps    29.6 ps
ends under 30 ps setup, SS       48         3
worst hold, FF                   5.0 ps     3.4 ps
ends under 10 ps hold, FF        9          1
standard cells                   85,023     85,032
router markers                   0          0
================================ ========== ==========

Three setup ends in the covariance stayed at 29.6 to 30.0 ps. The repair aimed
at them on global-route estimates of the rerouted nets, and the extraction
after detailed routing came in up to 0.4 ps short.

The hold end that was left is the path from ``s_axis_tuser`` to
``s_axis_tready``, the block's one path from an input port to an output port.
In the layout tool's timing it had 25.6 ps of setup at SS and 5.0 ps of hold
at FF. Setup repair made it faster to reach 30 ps (31.4 ps after), which cost
hold (3.4 ps), and hold repair then found no buffer that kept the setup
margin. A cell that adds 1 ps at FF adds about 2.5 to 3 ps at SS, so in that
timing the path cannot hold both margins. A first run, in which hold repair
did not protect the setup margin, padded 1,523 ends that already met hold,
reached 11.0 ps of hold, and left this path at 6.9 ps of setup. Hold repair
now pads only the ends that miss and keeps the setup margin.

The path spends both stream budgets (270 ps and 300 ps of 740.7 ps), and both
ends are timed against the clock latency of a reference register at the port.
The layout tool takes that latency late at one end and early at the other, so
the 5% derate on the clock path costs the path 42 ps of setup at SS and 25 ps
of hold at FF. Sign-off's timer takes the same latency at both ends and gives
the path 67.5 ps of setup at SS and 29.5 ps of hold at FF (see the closure
record). So the conflict is one of the layout tool's timing, which is the
more cautious of the two on paths to output ports.

A second trial at 22 ps and 6 ps repaired the two setup ends under 22 ps and
could not pad the same path, for the same reason.

What was not run
================

The trial's database was not run through sign-off. Its timing figures are the
layout tool's, on the trial's own extraction.
