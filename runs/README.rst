====
Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner, in ps, with ideal clocks up to placement. Areas are standard
cells by their footprints, without the SRAMs. The records beside this file
give the reports and what followed from them.

=================== ============= ========= ========= ======== ========== ====== ========= =========================
Run                 Stage         WNS       TNS       Hold     Overflow   DRC    Area um2  Record
=================== ============= ========= ========= ======== ========== ====== ========= =========================
first, two lanes    synthesis     -204 (1)  n/a       n/a      n/a        n/a    19,493    ``synthesis_lanes.rst``
first, one lane     synthesis     -42 (1)   n/a       n/a      n/a        n/a    11,294    ``synthesis_lanes.rst``
one lane, 270 ps    placement     -75.4     -12,682   +13.3    0          n/a    13,293    ``scan_enable_bound.rst``
one lane, bounded   placement     +5.5      0         +23.6    0          n/a    13,073    ``scan_enable_bound.rst``
grid pitches        placement     n/a       n/a       n/a      n/a        n/a    n/a       ``power_grid.rst``
one lane            placement     +10.9     0         +28.3    0          n/a    13,131    ``placement.rst``
two lanes           placement     -29.3     -661      +15.4    0          n/a    21,875    ``placement.rst``
one lane, full pass sign-off      +5.9      0         +8.1     0          0      12,900    ``first_full_pass.rst``
RTL freeze          sign-off      +22.7     0         +6.3     0          0      13,083    ``rtl_freeze.rst``
ECO trial, 30/10 ps ECO           +29.6 (2) 0         +3.4 (2) n/a        0      n/a       ``eco_trial.rst``
release 1.0         sign-off      +22.7     0         +6.3     0          0      13,083    ``release_1_0.rst``
1.1 ECO, as routed  ECO routing   -791 (2)  -64,521   -78 (2)  0          0      n/a       ``eco_1_1.rst``
1.1 ECO, checks     ECO sign-off  +18.9     0         +6.3     0          n/a    n/a       ``eco_1_1.rst``
release 1.1         sign-off      +19.1     0         +6.3     0          0      13,170    ``release_1_1.rst``
1.2, merged gates   routing       +13.8 (2) 0         +8.1 (2) 0          0      n/a       ``recovery_1_2.rst``
1.2, power placing  routing       +12.3 (2) 0         +4.2 (2) 0          0      n/a       ``recovery_1_2.rst``
1.2, size cap       routing       +10.4 (2) 0         +8.3 (2) 0          0      n/a       ``recovery_1_2.rst``
1.2, density 0.84   routing       +9.7 (2)  0         +9.6 (2) 0          0      n/a       ``recovery_1_2.rst``
1.2 layout          sign-off      +14.1     0         +7.8     0          0      12,937    ``recovery_1_2.rst``
release 1.2         sign-off      +14.1     0         +7.8     0          0      12,937    ``release_1_2.rst``
1.3, table moved    sign-off (3)  +12.8     0         +8.3     0          0      n/a       ``power_1_3.rst``
1.3, new placement  clock tree    n/a       n/a       n/a      n/a        n/a    n/a       ``power_1_3.rst``
1.3, seeded places  sign-off (3)  n/a       n/a       n/a      0          0      n/a       ``power_1_3.rst``
1.3, places, cells  sign-off (3)  n/a       n/a       n/a      0          0      n/a       ``power_1_3.rst``
1.3 layout          sign-off (3)  +9.1      0         +8.1     0          0      n/a       ``power_1_3.rst``
release 1.3         sign-off      +9.2      0         +8.1     0          0      12,916    ``release_1_3.rst``
1.4, released synth placement     -43.8     -6,737    n/a      0          n/a    n/a       ``grade_1_4.rst``
1.4, high effort    routing       -35.2 (2) -35.2     +1.9 (2) 0          0      n/a       ``grade_1_4.rst``
1.4, RTL change     routing       +12.6 (2) 0         +7.1 (2) 0          0      n/a       ``grade_1_4.rst``
1.4, merged gates   routing       +10.2 (2) 0         +9.2 (2) 0          0      n/a       ``grade_1_4.rst``
1.4, density 0.80   routing       +6.3 (2)  0         +4.8 (2) 0          0      n/a       ``grade_1_4.rst``
1.4, size cap       routing       -0.5 (2)  -0.5      +4.9 (2) 0          0      n/a       ``grade_1_4.rst``
1.4, spares, 0.80   sign-off (4)  +14.8     0         +2.6     0          0      n/a       ``grade_1_4.rst``
1.4 layout          sign-off      +11.9     0         +8.3     0          0      13,232    ``grade_1_4.rst``
1.5, in the session metal change  n/a       n/a       n/a      0          0      13,232    ``metal_1_5.rst``
1.5, branches after metal change  n/a       n/a       n/a      0          0      13,232    ``metal_1_5.rst``
1.5, all on M2-M5   metal change  n/a       n/a       n/a      0          0      13,232    ``metal_1_5.rst``
1.5, OAI21 bits     metal change  n/a       n/a       n/a      0          0      13,232    ``metal_1_5.rst``
1.5 layout          sign-off (5)  +11.9     0         +8.0     0          0      13,232    ``metal_1_5.rst``
release 1.5         sign-off      +11.9     0         +8.0     0          0      13,232    ``release_1_5.rst``
1.6, pairs abutted  routing       n/a       n/a       n/a      0          12     n/a       ``portrait_1_6.rst``
1.6, trial A        placement     +22.4     0         +21.9    3          n/a    12,511    ``portrait_1_6.rst``
1.6, trial A        routing       +17.7 (2) 0         +7.2 (2) 0          0      n/a       ``portrait_1_6.rst``
1.6, trial B        placement     +29.5     0         +21.8    0          n/a    12,727    ``portrait_1_6.rst``
1.6, trial C        placement     +20.8     0         +21.0    8          n/a    12,612    ``portrait_1_6.rst``
1.6, trial D        placement     -87.5     -16,056   +21.0    3          n/a    12,591    ``portrait_1_6.rst``
1.6, trial E        placement     +21.7     0         +21.3    3          n/a    12,624    ``portrait_1_6.rst``
1.6, trial F        placement     +21.3     0         +21.3    4          n/a    12,624    ``portrait_1_6.rst``
1.6, F, 1.0's SDC   sign-off      +26.3     0         +5.5     0          0      13,123    ``portrait_1_6.rst``
1.6 layout          sign-off      +20.6     0         +8.9     0          0      13,051    ``portrait_1_6.rst``
1.7, first layout   sign-off      +15.9     0         +7.7     0          0      13,066    ``correction_1_7.rst``
1.7 layout          sign-off      +19.6     0         +9.3     0          0      13,206    ``correction_1_7.rst``
release 1.7         sign-off      +19.6     0         +9.3     0          0      13,206    ``release_1_7.rst``
=================== ============= ========= ========= ======== ========== ====== ========= =========================

(1) synthesis's own estimate of the layout, by how much it missed the clock.
(2) the layout tool's timing on the run's own extraction, not sign-off's.
(3) the closure report on sign-off's extraction, functional mode.
(4) sign-off's slack check alone (``--only slack,clocks,electrical``).
(5) sign-off's layout, frozen and timing groups, ahead of the whole run.

The 1.5 trials were judged on the masks that they changed; each routed
with no router marker and no wiring fault, and only the kept stage was
timed. ``placed_1_4.png`` and ``placed_1_5.png`` show the two placements
with their units and spare clusters, and ``changed_1_5_lane.png`` and
``changed_1_5_registers.png`` the two regions that the change rewires.

The 1.6 trials A to F are the floorplans of its run record, judged at
placement, where the overflow column counts the report stage's congestion
markers of a global route that is not kept; F with 1.0's layout constraints passed sign-off's own checks but
gave the depth inputs +119.0 ps, under the 150 ps that the project's check
holds. ``placed_1_6.png`` shows the final placement by unit with its spare
clusters and ``routed_1_6.png`` the routed layout.

The 1.3 trials were judged on the clock's arrival and the interface, which
their record gives. The 1.4 rows are at the grade's period of 689.6 ps, and
``routed_1_4.png`` shows the routed layout of 1.4.

``review_draws.rst`` records other draws of the sign-off command's mutants and
DRC windows on the layout of the RTL freeze, and the cases that they led to.

``placed.png`` shows the one-lane placement: the line-buffer row sets 0 and 1
along the north edge, the ray grid and row set 2 along the south edge, the
lanes and the other units between, and the root clock gates in the small box
at the centre.

``eco_1_1.rst`` records the input-buffer ECO of release 1.1 on the routed
1.0 database, and ``routed_1_1.png`` shows the routed layout of 1.1. The
second 1.1 row is the run of sign-off's layout and timing checks that failed
``equiv``, ``frozen`` and ``electrical``, as that record describes.

``closure.rst`` gives the worst paths by class, the clock tree's figures and
the cell growth from synthesis of the released layout. ``cell_list.rst`` and
``idle_power.rst`` hold the measured cell-list and idle-power results of the
release run. ``routed.png`` shows the final layout that is handed off.

``recovery_1_2.rst`` records the power recovery of release 1.2: the baseline
on the 1.1 layout, each change judged in pairs, the routed attempts (rows
above, each on sign-off's power check there), and what was dropped.
``routed_1_2.png`` shows the 1.2 layout.

``power_1_3.rst`` records the power closure of release 1.3: the register
census of 1.2, the table's gate and request, the pair at the clock-tree
stage, the four layouts that were dropped on the clock's arrival or the
output hold (rows above), and the edit on the 1.2 clock tree stage that was
kept. ``routed_1_3.png`` shows the 1.3 layout.

