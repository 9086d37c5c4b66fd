=================================
Second draws of mutants and DRC
=================================

Sign-off draws its 50 mutants and its 75 DRC windows from a fixed seed, so a
passing run says nothing about the mutants and windows that it did not draw.
After the passing run recorded in the RTL freeze record, we ran the same
checks with other seeds on the same layout (``signoff run
signoff/teesta_fpf.toml --only mutants --seed 2`` and ``--only drc --seed 2``
and ``--seed 3``).

Mutants
=======

The second draw failed the bar for all modules::

    FAIL  mutants      1 of 2 items passed, 308 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Seven mutants survived, six of the 30 drawn over all modules and one of the
20 in control logic. Three were classifier arithmetic that no case brought
close enough to a decision: a low bit of ``|n|^2``, one bit of the shift that
aligns the two sides of the grazing compare, and one bit of the residual
threshold for five points. The reference model now searches for windows that
sit right at those decisions, and six frames of them joined the geometry case
(commit 8ba4fbc). The testbench notes give the other four, which no legal
stimulus shows, with the reason for each.

========================= ================ ================
Draw                      Before           After
========================= ================ ================
default, all modules      28 of 30 (93%)   28 of 30 (93%)
default, control          18 of 20 (90%)   18 of 20 (90%)
seed 2, all modules       24 of 30 (80%)   27 of 30 (90%)
seed 2, control           19 of 20 (95%)   19 of 20 (95%)
========================= ================ ================

DRC
===

Both further draws of 75 windows passed, like the default one::

    PASS  drc          3 of 3 items passed, 1116 s
            note: the deck ran on 75 of the die's 374 windows; --seed draws others

The runs with seeds 2 and 3 took about 19 minutes each on 4 cores. The draws
may overlap, so together they ran the deck on at most 225 of the 374 windows.
The rest of the die was seen only by the router's own check, which found no
violation.
