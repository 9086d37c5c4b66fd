==================================
Approved cells in the final layout
==================================

The final layout of the RTL freeze holds only cells from the approved list,
and SLVT makes up 10.1% of its standard cells against the cap of 28%. The
figures here come from the clean build of the release run at commit
0eb55f4 (RTL frozen at f09866f, one lane), read from the DEF of the ECO
stage, which is the same layout that passed sign-off at 8ba4fbc. The check of
the final layout in that run's ``make signoff`` gave::

    instances 459922, standard cells 85023, outside the approved list 0
    SLVT 8591 of 85023 standard cells (10.1%, limit 28%)
    PASS

The 459,922 instances are the 85,023 standard cells, the 16 SRAMs, 5,260
taps and 369,623 fillers (344,923 ``FILLER`` and 24,700 ``FILLERxp5``). Taps
and fillers are on the list but do not count as standard cells.

By threshold and family
=======================

============================ ======== ======== ======== ========
Family                       LVT      RVT      SLVT     All
============================ ======== ======== ======== ========
AO and OA                    9,655    7,250    1,857    18,762
inverters                    4,413    10,537   2,910    17,860
flops                        3,950    9,688    0        13,638
full adders and majority     6,079    943      1,405    8,427
AND and OR                   3,615    3,619    939      8,173
buffers                      836      5,633    389      6,858
XOR and XNOR                 2,993    1,820    221      5,034
NAND and NOR                 1,381    955      366      2,702
AOI and OAI                  1,051    862      504      2,417
clock gates                  996      32       0        1,028
tie cells                    124      0        0        124
total                        35,093   41,339   8,591    85,023
share                        41.3%    48.6%    10.1%
============================ ======== ======== ======== ========

The flops are 13,630 ``SDFH`` scan flops and the 8 plain ``DFFHQN`` flops of
the reset synchronisers. The clock gates are ``ICG`` cells from ``ICGx1`` to
``ICGx8DC``, and the clock tree's buffers are LVT ``BUFx4`` to ``BUFx24``. No
flop, latch or clock gate is SLVT, and no cell has a fractional drive or a
four-input NAND, NOR, AND or OR function.

Every SLVT cell is therefore combinational. The check divides by all
standard cells. Against the 70,357 combinational cells alone (standard cells
less flops and clock gates) the 8,591 SLVT cells are 12.2%, also well under
the cap.

Through the flow
================

The same check runs on the synthesised netlist in the build, and we ran it on
the DEF of every layout stage as well. No stage holds a cell outside the
list.

===================== ========= ======== ======= =========
Stage                 Standard  SLVT     Share   Outside
                      cells                      the list
===================== ========= ======== ======= =========
synthesis             76,863    12,970   16.9%   0
placement             80,407    9,248    11.5%   0
clock tree, repair    83,634    8,591    10.3%   0
routing               85,023    8,591    10.1%   0
fill, ECO             85,023    8,591    10.1%   0
===================== ========= ======== ======= =========

The SLVT count falls at placement and at the clock tree, and does not change
after it.

The check seen failing
======================

The check counts instances outside the list and the SLVT share of any
netlist or DEF. Two small netlists show that it fails on a bad input, and
both targets passed (``make check-cells-fails check-vt-fails``).

``tests/cases/barred_cell.v`` holds one cell barred by each rule alone, an
``AND4x1`` (four in series, whole drive), an ``INVxp67`` (fractional drive)
and an SLVT flop, beside an approved inverter::

    instances 4, standard cells 4, outside the approved list 3
      outside: AND4x1_ASAP7_75t_R 1
      outside: DFFHQNx1_ASAP7_75t_SL 1
      outside: INVxp67_ASAP7_75t_R 1
    SLVT 1 of 4 standard cells (25.0%, limit 28%)
    FAIL: instances outside the approved cell list

The target requires each of the three to be reported and the inverter not.

``tests/cases/slvt_heavy.v`` holds ten approved cells, three of them SLVT::

    instances 10, standard cells 10, outside the approved list 0
    SLVT 3 of 10 standard cells (30.0%, limit 28%)
    FAIL: SLVT share over its limit

Not checked
===========

The list is derived again when its script changes, not when the installed
kit does, so a new kit needs ``build/kit`` removed first.
