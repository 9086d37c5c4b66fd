# Teesta-FPF

Teesta-FPF is the flying-pixel classifier and reassigner of an iToF depth
processor. It takes each depth frame (up to 1024 x 768) as a burst of 64-bit
AXI4-Stream beats, back-projects every pixel through its calibrated ray, fits a
plane to each 3x3 neighbourhood from the adjugate and determinant of its
covariance, and flags pixels whose neighbourhood is not planar or is seen at a
grazing angle. A flagged pixel snaps to the nearer of two depth clusters among
its neighbours, or is invalidated. Registers and the ray grid are loaded over a
32-bit AHB-Lite port on the fabric clock.

The block is one flat level, `teesta_fpf`, on ASAP7 at 1.35 GHz (740.7 ps)
with one lane, 16 `fakeram_256x64` macros and about 77,000 synthesised cells,
built from the approved cell list only. Release 1.1 registers the depth input
port: a one-beat input buffer holds each accepted beat, `s_axis_tready` comes
from a register, and no input port reaches an output port. It is a
functional ECO on the routed layout of release 1.0, which is still built as it
was released. Release 1.2 lays the 1.1 netlist out anew on the same outline
and pins for lower power. Release 1.3 adds one RTL change to 1.2 for power,
a clock gate on each lane's threshold table, made on the 1.2 database after
its clock tree. Release 1.4 is a 1.45 GHz grade of 1.3 (689.6 ps), a new
synthesis and layout on the same outline and pins, with spare cells for
later metal-only changes. Release 1.5 is the first metal-only change of
1.4: MIN_SUPPORT 15 selects flag-only mode and a REVISION register reads
0x105, both wired from 1.4's spare cells with every base layer kept. Release 1.6
is a derivative for a second SoC: the 1.5 function at 1.35 GHz with
REVISION 0x106, synthesised and laid out anew on an outline 1.3 times as
tall as it is wide, with depth in on the north edge, depth out on the south
edge and AHB and scan on the west edge. Release 1.7 takes the place of 1.6
in that SoC: it corrects two faults of 1.6, the latency after a start of
frame that cuts a frame short and the event count under `rst_n`, reads
REVISION 0x107, and is laid out anew on 1.6's outline and pins. The older
releases are still built as they were released.

![Placement of release 1.7: units in colour, spare cells black](runs/placed_1_7.png)

## Release 1.7

Release 1.7 is 1.6 with one more RTL patch (`correction/rtl.patch`). A
start of frame that cuts a frame short now starts the padding in its first
cycle at the head of the input buffer, so the last output beat of the row
before the cut keeps the 32-cycle bound (1.6 gave 33 at one lane). The
register port's event word has no reset, so `rst_n` alone no longer clears
a count that the port can still take, and the RTL asserts that no word of
zeros reaches the counters. The bench patch `correction/tb.patch` adds a
case for each, and each fails on the uncorrected RTL at LANES 1, 2 and 3
(`make correction-latency-fails`, `make correction-event-fails`). 1.7 is
synthesised anew and laid out by the 1.6 scripts with 1.6's die held
(`correction/flow/`), and `make correction-NAME` runs each 1.6 rule
`portrait-NAME` with the 1.7 settings. The 1.7 layout constraints
(`correction/flow.sdc`) hold the inputs on `hclk` 14 ps inside their hold
budget, so that a SoC that keeps its 1.6 clock balance sees every port class
within budget (`make correction-check-interface`). Sign-off's frozen check holds the
ports, pins, pin order and outline to the 1.6 final layout, and the abstract
is byte for byte 1.6's. The plan is `doc/plan.rst`, section Correction
(release 1.7), the work is recorded in `runs/correction_1_7.rst`, and the
chip's view in `doc/integration.rst`, section Release 1.7. The 1.7 figures
below are from sign-off's whole run of 1.7 with `--record` at commit b1fb46d
in the working build, from the 1.7 closure report on its extraction and
from the project's checks in the same `make correction-signoff`.

No ECO or metal change was made for 1.7. The change stage of 1.6
(`portrait/change/`) and its test list, which names nets of the 1.6 layout,
stay in the tree for 1.6 and run at this commit in `make signoff-older`,
outside `make` and CI.

| Target | Limit | 1.7 measured | 1.6 | 1.5 | 1.4 | 1.3 | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|---|---|---|---|
| masks that change (metal only) | no base layer | (new layout) | (new layout) | M2 to M5 and V1 to V4; base layers, M1, M6 to M9 and V5 to V8 as 1.4 | (new layout) | | | | |
| standard-cell power at the workload, typical corner | at most 0.90 x 46.82 = 42.14 mW (1.2 and 1.3) | 43.44 mW at 1.35 GHz, reported against 1.3 and not a goal (+3.9%) | 43.50 mW at 1.35 GHz, reported against 1.3 and not a goal (+4.1%: sizing +0.98 mW, clock tree +0.63 mW) | 47.71 mW, as 1.4 (-0.001 mW) | 47.71 mW at 1.45 GHz, not a goal of the grade (+14.2% on 1.3, 7.4 points of it the clock) | **41.79 mW (-10.7%)** | 42.29 mW (-9.7%), missed | 46.82 mW | 46.55 mW |
| total power, SRAM power (each SRAM at Liberty plus 1.5 mW) | no higher than 1.1's | 80.23 mW, 36.79 mW | 80.28 mW, 36.79 mW | 85.25 mW, 37.54 mW | 85.25 mW, 37.54 mW, at 1.45 GHz | 78.57 mW, 36.78 mW | 79.07, 36.78 mW | 83.61, 36.79 mW | 83.4 mW |
| workload run | within 0.5% of 1.1's 240,283 ns | 240,283 ns, 19.3 uJ | 240,283 ns, 19.3 uJ | 224,453 ns, 19.1 uJ | 224,446 ns, 19.1 uJ | 240,283 ns, 18.9 uJ | 240,283 ns, 19.0 uJ | 240,283 ns, 20.1 uJ | |
| core clock, setup at SS, 22 ps uncertainty, 5% OCV | 740.7 ps (1.4 and 1.5: 689.6 ps), slack >= 0 | **740.7 ps: +19.6 ps** | **740.7 ps: +20.6 ps** | **689.6 ps: +11.9 ps** | **689.6 ps: +11.9 ps** | +9.2 ps | +14.1 ps | +19.1 ps | +22.7 ps |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +9.3 ps (func, FF), +9.3 ps (shift, FF) | +8.9 ps (func, FF), +8.9 ps (shift, FF) | +8.5 ps (func, FF), +8.0 ps (shift, FF) | +8.7 ps (func, FF), +8.3 ps (shift, FF) | +8.1 ps (func, FF), +9.1 ps (shift, FF) | +7.8 ps (func, FF), +9.3 ps (shift, FF) | +6.3, +9.0 ps | +6.3, +8.5 ps |
| port budgets | from the mean clock arrival | sdc and clocks checks pass, port skew 16 ps | sdc and clocks checks pass, port skew 22 ps | sdc and clocks checks pass, port skew 20 ps | sdc and clocks checks pass, port skew 20 ps | sdc and clocks checks pass, port skew 9 ps | pass, port skew 8 ps | pass, 13 ps | pass, 11 ps |
| mean clock arrival at the registers, SS / TT / FF | within 5 ps of 1.1's (1.2 and 1.3), 1 ps of 1.4's (1.5) | `clk` 270.7 / 205.7 / 169.3 ps, `hclk` 131.2 / 99.0 / 81.3 ps (new trees: `clk` -11.7 / -8.4 / -6.5 ps and `hclk` +1.6 / +0.9 / +0.8 ps from 1.6, printed, not bounded) | `clk` 282.4 / 214.1 / 175.8 ps, `hclk` 129.6 / 98.1 / 80.5 ps (new tree, printed, not bounded) | within 0.1 ps of 1.4's at each corner (bound 1 ps) | `clk` 236.8 / 174.6 / 140.2 ps, `hclk` 122.2 / 90.0 / 72.6 ps (new tree, printed, not bounded) | `clk` +4.0 / +2.3 / +1.2 ps, `hclk` +5.0 / +3.3 / +2.4 ps | `clk` +4.4 / +2.4 / +1.2 ps, `hclk` +4.3 / +3.0 / +2.2 ps | 236.7 / 175.3 / 141.3 ps | |
| port slack as a chip balanced to the release it replaces sees it | each class >= 0 (1.7 against 1.6); output hold at FF >= 32.3 ps (1.3), 31.8 ps (1.5) | as a chip balanced to 1.6 sees it: every class within budget, least 18.8 ps (input hold at FF); output hold 31.4 ps (1.6 gave 43.9) | not judged: a new block with pins of its own | as a chip balanced to 1.4 sees it: all met, output hold 37.2 ps (at least 31.8) | not judged: a new tree | all met, output hold 35.1 ps | output hold 35.8 ps | 37.3 ps | |
| depth input to register, func SS | at least 150 ps | +188.5 ps | +189.9 ps | +165.2 ps | +166.2 ps | +183.7 ps | +189.5 ps | +167.4 ps | +22.1 ps |
| arc from an input port to an output port | none | none in the timing models | none in the timing models | none in the timing models | none in the timing models | none in the timing models | none | none | one |
| throughput, latency | 310,000 cycles, 32 cycles | 308,364 cycles, 31; the row before a cut frame 31 (1.6: 33) | 308,364 cycles, 31 | 308,364 cycles, 31 | 308,364 cycles, 31 | 308,364 cycles, 31 | same | same | 307,868, 26 |
| pins, pin order, outline | 1.1's (1.1 to 1.5); the portrait sides (1.6), 1.6's (1.7) | held by `frozen` to 1.6; the abstract is 1.6's byte for byte, at 62.85% | new: die 168.804 x 219.510 um, 1.3004 as tall as wide, at 62.98%; depth in north, out south, AHB and scan west, each group in 1.5's order turned | held by `frozen` to 1.4, with the base layers and clock tree | held by `frozen` | held by `frozen` | held by `frozen` | (start) | |
| static IR drop per rail | 3% | 0.58% (VDD), 0.44% (VSS) | 0.58% (VDD), 0.49% (VSS) | 0.98% | 0.98% | 0.89% | 0.95% | 0.86% | 0.86% |
| SLVT share | at most 1.1's 10.4% (1.4 and 1.5: 28%) | 9.1% (limit 28%), spares counted apart | 7.5% (limit 28%), spares counted apart | 11.4% (limit 28%), 11.3% with the unused spares | 11.4% (limit 28%), 11.3% with the spares | 7.6% | 7.6% | 10.4% | 10.1% |
| cells outside the approved list | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| idle power against workload standard-cell power | 15% | 6.1% | 5.9% | 6.3% | 6.3% | 6.0% | 5.9% | 5.5% | 5.5% |
| cells placed | about 80,000 | 85,944 and 812 spare cells | 84,778 and 824 spare cells | 85,183 (14 of them former spares) and 815 spare cells | 85,169 and 829 spare cells | 85,684 | 85,684 | 85,807 | 85,023 |
| router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| coverage, mutants | 90%, 85% and 70% | 99.9% lines, 98.2% branches, 96.7% and 85% (the 1.7 bench on the 1.7 RTL) | 99.9% lines, 98.2% branches, 96.7% and 85% (the 1.6 bench on the 1.6 RTL) | 99.9% lines, 98.2% branches, 96.7% and 85% (the 1.5 bench on the 1.5 RTL) | 99.9% lines, 98.2% branches, 96.7% and 85% (1.1's bench on the 1.4 RTL) | 99.9% lines, 98.2% branches, 96.7% and 90% (1.1's bench on the 1.3 RTL) | 99.9% lines, 98.1% branches, 96.7% and 90% (1.1's bench and RTL) | same | |
| equivalence of the final netlist with the RTL | proved | proved (layout to synthesis and synthesis to RTL) | proved (layout to synthesis and synthesis to RTL) | proved (layout to synthesis netlist to bridge to RTL), and equal to 1.4 where MIN_SUPPORT is not 15 and no read of 0x024 is under way | proved (layout to synthesis and synthesis to RTL) | proved (layout to synthesis and synthesis to RTL) | proved | proved | proved |
| die height over width | 1.29 to 1.31 (1.6) | 1.3004 on the die | 1.3004 on the die | | | | | | |
| clock-tree slew at every pin, each corner and mode | 74 ps (1.6) | 62.9 ps at SS, 57.7 ps at FF | 66.1 ps at SS, 53.5 ps at FF | | | | | | |
| output FIFO level | at most 27 in every reachable state (1.6) | proved on the 1.7 RTL, with mutant 94 | proved on the 1.6 RTL, with mutant 94 | | | | | | |
| spare flops | behind a closed gate on each clock (1.6) | 80 on `clk`, 5 on `hclk` | 83 on `clk`, 5 on `hclk`, 0.002 mW | on `clk`, 0.16 mW | on `clk`, 0.16 mW | | | | |

## Release 1.6

Release 1.6 carries the function of 1.5 to a second SoC, whose slot is
taller than it is wide, with the depth engine above the block and the
occlusion stage below. The RTL is 1.5's with one patch
(`portrait/rtl.patch`, REVISION 0x106), and the bench patch
`portrait/tb.patch` changes the one check that the locked bench fails, the
REVISION value. Synthesis runs the released script at 740.7 ps, and the
layout runs the grade's stages with the portrait floorplan, grid setting,
spare stage and layout constraints of `portrait/` (`make portrait-layout`).
The die is 168.804 x 219.510 um at 62.98% starting utilisation; the
twelve line-buffer SRAMs stand in the two north corners beside the input,
the ray grid in the south-east corner, and the west edge stays open for the
register port's pins. Its 824 spare cells include spare flops on both clocks
behind spare clock gates held closed, and an extended change stage
(`portrait/change/`) is tested on a copy of the database with a register
added on `hclk`. A proof settles the output FIFO's level (`portrait/proof/`).
The plan is `doc/plan.rst`, section Portrait derivative (release 1.6), the
work is recorded in `runs/portrait_1_6.rst`, and the chip's view in
`doc/integration.rst`, section Release 1.6. The 1.6 figures in the table of
release 1.7 above are from
sign-off's whole run of 1.6 with `--record` at commit 3d703e1 in the
working build and from the 1.6 closure report on its extraction, and the
idle figure from the project's idle check in the release checkout's `make
signoff` (`runs/release_1_6.rst`). Power and drop that touch the SRAMs rest
on their typical-only view and are estimates.



## Release 1.5

Release 1.5 is a metal-only change of 1.4 for a chip whose SoC repairs
flagged depths itself. MIN_SUPPORT 15 selects flag-only mode, in which a
flagged pixel leaves with its input depth and class 2, and a read-only
REVISION register at 0x024 reads 0x00000105. Both are wired from 14 of
1.4's spare cells by a scripted stage on the 1.4 final database
(`metal/flow/change.tcl`, with the change list `metal/change_list.txt`), so
only the masks M2 to M5 and V1 to V4 change; cells, clock tree, pins and
outline are 1.4's. Note that any MIN_SUPPORT write with bits 3:0 all ones,
0xFFFF_FFFF among them, now turns the repair off (`doc/integration.rst`).
The RTL and bench patches are `eco/metal_rtl.patch` and
`eco/metal_tb.patch`. The plan is `doc/plan.rst`, section Metal-only change
(release 1.5), the work is recorded in `runs/metal_1_5.rst` and the release
run in `runs/release_1_5.rst`. The 1.5 figures in the table above are from sign-off's
whole run of 1.5 with `--record` at commit e6feb3b in the working build, and
from the closure reports of 1.4 and 1.5 and the project's idle check in the
same `make metal-signoff` run. Power and drop that touch the SRAMs rest on
their typical-only view and are estimates.

## Release 1.4

Release 1.4 is for a chip that runs the block faster: the same function,
ports, pins, pin order, outline, supply pins and port budgets as 1.3, with
the core clock at 1.45 GHz instead of 1.35 GHz. It differs from 1.3 in its
netlist, layout and clock tree, which are new, so a chip balances its tree
to the grade's own clock arrival and loads the grade's views. Two RTL
changes keep every port cycle for cycle and make room at the ports: the
input buffer's beat register loads whenever the port is open, which takes
its clock gate off `s_axis_tvalid`, and `m_axis_tready` chooses the output
FIFO's next level from two candidates (`grade/rtl.patch`). Synthesis runs
at high effort, the layout keeps 1.2's merged clock gates and power-priced
placement but not its denser placement or its step that gives slack back,
and 829 spare cells stand in 53 clusters (`grade/`). The plan is
`doc/plan.rst`, section Speed grade (release 1.4), the work is recorded in
`runs/grade_1_4.rst` and the release run in `runs/release_1_4.rst`.
Its figures, in the 1.4 column of the table above, are from sign-off's release run of
1.4 at commit c059925 in a clean checkout and from the grade's closure
report of the same layout, commit ec22808 of the recording run; the idle
ratio is from the project's idle check in that run. Power and drop that
touch the SRAMs rest on their typical-only view and are estimates.



## Release 1.3

Release 1.3 is a drop-in for 1.1 and 1.2 at the chip: the same ports, pins,
pin order, outline, supply pins and timing limits, and the function of 1.1.
Each lane's table of TAU x N^2 sits behind its own clock gate, which opens
at the lane's first clock edge after the configuration changes, where 1.2
reloaded the table at every edge (RTL patch `eco/power_rtl.patch`). A
register census of 1.2 found no other group worth an enable. The change is
made on the 1.2 database after its clock tree (`power/`), because the 1.2
flow run anew moved the clock's mean arrival by up to 17.9 ps. The plan is
`doc/plan.rst`, section Power closure (release 1.3), the work is recorded
in `runs/power_1_3.rst` and the release run in `runs/release_1_3.rst`.
Its figures, in the 1.3 column above, are from sign-off's release run of
1.3 at commit 53f27fd in a clean checkout and from the closure report of the
same layout; power and drop that touch the SRAMs rest on their typical-only
view and are estimates.


## Release 1.2

Release 1.2 is the 1.1 netlist placed and routed anew, a drop-in for 1.1 at
the chip: same RTL, ports, pins, pin order, outline, supply pins and timing
limits. Clock gates of one enable are merged (859 of synthesis's 977 on
`clk`), placement prices power and runs denser, setup repair gives spare
slack back, registers stay at `SDFHx2` or smaller, and the depth inputs keep
their 150 ps. The changes are a patch to a copy of the released layout
scripts with one new stage (`recovery/`, and two hooks in `tools/`); the plan
is `doc/plan.rst`, section Power recovery (release 1.2). The power recovery
is recorded in `runs/recovery_1_2.rst` and the release run in
`runs/release_1_2.rst`. Its figures are in the 1.2 column above, from
sign-off's whole run of 1.2 at commit 6b5e94f and its closure report.

Release 1.2 **is not signed off**: the standard-cell power goal is missed by
0.15 mW, and it stands in `signoff/pending` with its figure. In a clean
checkout, `make signoff` with `--record` ended SIGNOFF OPEN (29 checks
passed, the goal open) with every project check passed, and the release run
with `--release` at 7bc28e0 ended SIGNOFF FAIL on that goal alone, with 30
checks passed (`runs/release_1_2.rst`). Three layouts each took the power further (43.42, 42.32 and
42.29 mW); a fourth at density 0.84 reached 42.13 mW but moved the clock's
mean arrival 5.8 ps at SS, which the chip balances to, so 1.2 keeps the
third. The record gives what was tried and dropped. The merged gates hold
their function (sign-off's `equiv` and `rtl`, and the project's proof), and
the scan chains, stitched anew, have new lengths and output polarities
(`doc/integration.rst`).

## Release 1.1

Release 1.1 is the 1.0 layout with the input-buffer ECO (RTL and bench
patches and the ECO's scripts under `eco/`, plan in `doc/plan.rst`, section
Input buffer (release 1.1)). The figures come from its release run in a
clean checkout, recorded in `runs/release_1_1.rst`: `make`, then
`make signoff` with `--record`, then the sign-off command on the 1.1
configuration with `--release`. The ECO itself is recorded in
`runs/eco_1_1.rst`. Paths, power and drop that touch the SRAMs rest on their
typical-only view and are estimates.

| Target | Limit | 1.1 measured | 1.0 |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 22 ps uncertainty, 5% OCV | 740.7 ps, slack >= 0 | +19.1 ps | +22.7 ps |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +6.3 ps (func, FF), +9.0 ps (shift, FF) | +6.3, +8.5 ps |
| fabric clock and scan shift | 2.5 ns, 10 ns | met in both modes at every corner | met |
| port budgets (270 ps in, 300 ps out, AHB 1.25 ns, scan 3 ns) | from the mean clock arrival | sdc and clocks checks pass, port skew 13 ps | pass, 11 ps |
| arc from an input port to an output port | none | none in the timing models (view check) | `s_axis_tuser` to `s_axis_tready` |
| depth input to register, func SS | at least 150 ps | +167.4 ps (closure report, sign-off extraction) | +22.1 ps |
| throughput, 640 x 480 frame | 310,000 cycles x lanes | 308,364 cycles at one lane | 307,868 |
| latency of a corrected pixel, less stalls | 32 cycles | 31 in the workload and at most over all runs | 26, 28 |
| ECO: start cells moved, resized | none outside the frozen table | 0 and 0; 874 removed and 78 registers added, as listed | (start) |
| outline | 1.3:1 at 63% starting utilisation | unchanged: core 214.8 x 165.2 um, 69.2% final | 68.9% final |
| die area, die aspect | at most 37,250 um2, 1.29 to 1.31 | 37,156 um2, 1.292 | same |
| signal layers, supply layers | M2 to M7, M8 and M9 | M2 to M7, supply pins on M9 | same |
| static IR drop per rail, each SRAM at 1.5 mW over Liberty | 3% | 0.86% | 0.86% |
| SLVT share of standard cells | 28% | 10.4% | 10.1% |
| cells outside the approved list | 0 | 0 | 0 |
| idle power against workload standard-cell power | 15% | 5.5% | 5.5% |
| size | about 80,000 cells | 75,842 synthesised from the patched RTL, 85,807 placed | 76,863, 85,023 |
| router and DRC markers | 0 | 0 and 0 | 0 and 0 |
| coverage, mutants | 90%, 85% and 70% | 99.9% lines, 98.1% branches, 96.7% and 90% | see below |
| equivalence of the final netlist with the RTL | proved | proved (layout to synthesis and synthesis to RTL) | proved |
| hand-off views | load cleanly, equal to the released ones | `make eco-check-views` passes, rebuilt check passes | pass |

The 1.0 column is the 1.0 release run (`runs/release_1_0.rst`). Its mutant
figure is 93% to 96.7% (28 or 29 of 30) over the whole runs made so far, and
90% of the control draw: the sign-off command proved mutant 25 equivalent in
one run and not in the other (a bit of the last-beat number forced to 1
where a line of at least two beats never reaches it), and the testbench notes
explain it.

## What is closed and what is open

Release 1.7 **passes sign-off**. Its release run, the sign-off command whole
on `signoff/teesta_fpf_1_7.toml` with `--release` at commit 4d53ce7 in a
clean checkout, ended SIGNOFF PASS with 31 checks passed and none pending,
the lock, rebuilt, frozen, goals and record checks among them
(`runs/release_1_7.rst`), and the same checkout's `make signoff` passed 1.7
whole with every own check and the rebuilt and lock checks of 1.0 to 1.6.
The whole sign-off in the working build with `--record` at commit b1fb46d
gave the figures of the table, and the project's own checks of 1.7 (approved list at every stage and
Vt share, floorplan and pins, spare cells, views and arcs, scan shift,
equivalence, idle power, four-state reset, depth inputs, clock-tree slew,
the FIFO level proof and the interface as the SoC balanced to 1.6 sees it)
passed in the same `make correction-signoff` and in the clean checkout. The two failing cases of the
new bench cases fail as they must at LANES 1, 2 and 3.

Release 1.6 **passes sign-off**. Its release run, the sign-off command whole
on `signoff/teesta_fpf_1_6.toml` with `--release` at commit 9757002 in a
clean checkout, ended SIGNOFF PASS with 30 checks passed and none pending,
the lock, rebuilt, goals and record checks among them
(`runs/release_1_6.rst`). The project's
own checks (approved list at every stage and Vt share, floorplan and pins
from the abstract, spare cells behind their gates, views and arcs, scan
shift, equivalence, idle power, four-state reset, depth inputs, clock-tree
slew, the FIFO level proof, and the change-stage test's layout checks and
proof with its failing case) passed in the same checkout's `make signoff`
from f47d630, whose whole sign-off of 1.6 also passed. The whole sign-off
in the working build with `--record` at 3d703e1 gave the figures of the
table. Releases 1.0 to 1.5 stay as they were handed off; 1.2 is still not
signed off, with its row in `signoff/pending`.

Release 1.5 **passes sign-off**. Its release run, the sign-off command whole
on `signoff/teesta_fpf_1_5.toml` with `--release` at commit edc56bb in a
clean checkout, ended SIGNOFF PASS with 31 checks passed and none pending,
the lock, rebuilt, frozen, goals and record checks among them
(`runs/release_1_5.rst`). The project's own checks (approved list and Vt
share with the used spares as design cells, floorplan, spare cells against
the change list, views and arcs, scan shift, the proofs of the layout, its
synthesis netlist and the RTL, the proof against 1.4 under the two state
conditions, idle power, four-state reset, depth inputs, clock arrival
within 1 ps of 1.4's, interface, and the masks layer by layer) passed on the
same layout in the clean checkout's recording run at c0deebd and in the
working build's at e6feb3b, with sign-off SIGNOFF PASS in both
(`runs/metal_1_5.rst`). Eight masks change (M2 to M5, V1 to V4),
and 0 cells were added, removed, resized or moved. M1 is held by the
project's mask comparison and not by sign-off's frozen check, which counts
each new via onto a cell pin as an M1 change although the merged M1 mask is
unchanged. The project's proof of the 1.5 synthesis netlist against the RTL
goes through a bridge synthesis built like 1.4's, because 1.4's hints alone
left the 19 changed points undecided (`tools/README.rst`). No drawn mutant falls in
the new logic; the four survivors are those of 1.4.

Release 1.4 **passes sign-off**. Its release run, the sign-off command whole
on `signoff/teesta_fpf_1_4.toml` with `--release` at commit c059925 in a
clean checkout, ended SIGNOFF PASS with 31 checks passed and none pending,
the lock, rebuilt, frozen, goals and record checks among them. The
project's own checks (approved list and Vt share, floorplan, spare cells,
views and arcs, scan shift, equivalence, idle power, four-state reset,
depth inputs, outline and pins) passed on the same layout in the recording
run at ec22808 (`runs/release_1_4.rst`). Setup is +11.9 ps at 689.6 ps and
hold +8.3 ps; the depth inputs keep +166.2 ps. One mutant of the control
draw survives in the grade's new level logic, equivalent in every
reachable state but not proved so by the sign-off command
(`eco/bench.rst`). The older releases stay as they were handed off.

Release 1.3 **passes sign-off**. Its release run, the sign-off command whole
on `signoff/teesta_fpf_1_3.toml` with `--release` at commit 53f27fd in a
clean checkout, ended SIGNOFF PASS with 31 checks passed and none pending,
the lock, rebuilt, frozen, goals and record checks among them; the power goal
that 1.2 missed is met with 41.79 mW against 42.14 mW. The project's own
checks (approved list and Vt share, floorplan, views and arcs, scan shift,
equivalence, idle power, four-state reset, clock arrival, interface) passed on
the same layout in the recording run at cd1ac71, whose sign-off of 1.3 failed
only `rebuilt` on a stale committed slow timing model, replaced at 69d7cc3
(`runs/release_1_3.rst`). The `hclk` mean arrival at SS moved +5.0 ps, at
the bound, and the register-to-register setup slack is +9.2 ps against 1.2's
+14.1. Release 1.2 stays as it was handed off and is still not signed off,
with its row in `signoff/pending`.

Release 1.1 **passes sign-off**. Its release run, the sign-off command whole
on `signoff/teesta_fpf_eco.toml` with `--release` at commit 8840a93, ended
SIGNOFF PASS with 31 checks passed and none pending, the lock, rebuilt,
frozen, goals and record checks among them. The scan shift, approved-list and
Vt share, floorplan, view and arc, equivalence, idle-power and four-state
reset checks passed on the same layout in the recording run at 5a78bc5.
`signoff/pending` holds only the 1.2 power goal. That recording run's own sign-off of 1.1
had one gate-level run time out while a test of the continuous integration
shared the machine, so the configuration now doubles its time-outs; the
release run record (`runs/release_1_1.rst`) gives the details.

The goal of 150 ps into registers was taken for the depth input stream
(`s_axis_*`), which the change registers. `m_axis_tready`, the output
stream's ready, keeps 34 ps into the output FIFO's level, as in 1.0, and is
not changed by 1.1. The ECO's placement repair also buffered a released net
that a lane path reads, and that path's slack fell from 50 to 14 ps on the
flow's extraction; the worst setup slack of the block is +19.1 ps at
sign-off (`runs/eco_1_1.rst`).

What is not checked, by release. For every release, the sign-off
command's DRC deck samples 75 of the die's 374 windows a run, the kit has no
LVS deck and no antenna rules, and the SRAMs are black boxes with a typical
view only, so their paths, power and drop are estimates; dynamic drop and
glitch power are not counted (`doc/integration.rst`). For 1.0 the bench
notes (`tb/README.rst`) give its weaknesses. From 1.1 on, the 1.1 bench
leaves three survivors in the default mutant draw, one of them in the
changed input stage (`eco/bench.rst` gives the reason for each), and at
three lanes the input buffer costs one cycle a line, so a 640 x 480 frame
takes 310,371 cycles times lanes there, 0.1% over the goal that the built
one-lane block meets. In 1.4 and 1.5 mutant 94 of the output FIFO's level
is equivalent in every reachable state but not proved so, and the spare
flops' clock tree is an estimate. In 1.5 only one lane is laid out, as
before, so the new logic of lanes 2 and 3 is checked in RTL alone, and the
bench sees a flagged pixel's class but not the cause of its flag
(`eco/bench.rst`, Release 1.5). In 1.6 the FIFO level proof and the layout
cover one lane only; the spare flops' gated branches are timed only when a
change opens them, as the change-stage test does for one `hclk` branch; the
test change list names nets of the final layout and must be renewed with
any new layout; and the two spare clock gates were resized by repair to
ICGx3 and ICGx8DC (`runs/portrait_1_6.rst`). In 1.7 the event-word case
rests on an RTL assertion, which gate-level runs do not carry, and a take on
the clearing edge in silicon is not simulated; the `clk` tree clocks the
registers 11.7 ps earlier than 1.6's at SS, so the register-to-output hold
that a SoC balanced to 1.6 sees at FF is 31.4 ps against 43.9 ps, within the
budget; the change-stage test is not repeated on the 1.7 layout
(`runs/correction_1_7.rst`).

## Release 1.0

Release 1.0 is commit 0eb55f4 (tag v1.0, RTL frozen at f09866f), signed off
by its release run (`runs/release_1_0.rst`). Its RTL, bench, constraints,
flow, design file, views and synthesis script are unchanged, so `make` still
builds its database and GDS byte for byte, and the 1.1 ECO starts from that
database. `make signoff-older` runs the sign-off command whole on the older
configurations, `signoff/teesta_fpf.toml` for 1.0,
`signoff/teesta_fpf_eco.toml` for 1.1, `signoff/teesta_fpf_1_2.toml` and
`signoff/teesta_fpf_1_3.toml`, with the project's own checks on each layout
(and those of 1.4 and 1.5); `make signoff` runs their lock and rebuilt checks
beside the whole run of 1.6. The 1.0 to 1.3 layouts were built byte for byte in the clean checkout
of the 1.4 release (`runs/release_1_4.rst`), and the 1.0 and 1.1 layouts
before that in the clean checkout of the 1.2 release (`runs/release_1_2.rst`). The 1.0 part ran again in the clean
checkout of the 1.1 release: every check passed but `rebuilt`, whose pattern
for the 1.0 timing models also matched those of 1.1 until the configuration
named them, after which it passed (`runs/release_1_1.rst`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the block plan: bit-exact function, pipeline and latency, memories, clocks and resets, floorplan, power grid, clock tree, reference model |
| `doc/interface.rst` | ports, stream rules, framing errors, latency, registers, grid load, snapshot and resets, to verify from |
| `doc/integration.rst` | what chip integration receives: views, pins, supply pins and the chip's grid, clocks and budgets, resets, scan, power, and what was not checked |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `tb/README.rst` | the testbench runs and what each checks |
| `eco/bench.rst` | what the 1.1 testbench patch changes and adds, the bench on the 1.3 and 1.4 RTL, and the 1.5 and 1.6 bench patches |
| `runs/recovery_1_2.rst` | the power recovery of 1.2: baseline, each change and its gain, what was dropped, paths and clock arrival |
| `runs/power_1_3.rst` | the power closure of 1.3: register census, the change and its gain, the layouts that were dropped, paths, clock arrival and interface |
| `runs/grade_1_4.rst` | the 1.45 GHz grade: budget by class, each change and its gain, what was dropped, SLVT by unit, paths, clock tree, power against 1.3, spare cells |
| `runs/metal_1_5.rst` | the metal-only change of 1.5: change list, spares used and left, trials of the change stage, masks, timing, clock arrival and power against 1.4, proofs, pictures |
| `runs/portrait_1_6.rst` | the portrait derivative of 1.6: outline, floorplan trials, congestion, paths by class, clock trees, drop, power against 1.3, spare cells, change-stage test, FIFO proof |
| `runs/README.rst` | the table of flow runs and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`. That runs two parts side by side, on 8 threads each, both on
release 1.7. One is the testbench with its coverage and mutants through the
sign-off command, on the 1.7 RTL. The other is the reference model check,
the failing cases of the project's cell and spare checks, synthesis,
floorplan and placement of 1.7 with sign-off's early run and the approved
list, then the clock tree, routing, final database and GDS, the abstract,
the floorplan and pin check and the spare-cell check with their failing
cases, sign-off's slack check of the routed layout (which judges negative
slack against `signoff/pending`; the flow does not stop on slack alone) and
the equivalence of the routed netlist with the RTL.

CI leaves the released layouts of 1.0 to 1.6 and the function runs of the
older RTL to `make`, which rebuilds each layout byte for byte from locked or
released inputs, and to `make signoff`, which runs the lock and rebuilt
checks of the seven older releases beside the whole sign-off of 1.7 with its
own checks and the FIFO proof; `make signoff-older` runs the older whole
sign-offs, 1.6's with its change-stage test. CI keeps 1.6's parts, moved to
1.7; alone on the machine in a fresh clone with an empty home folder, 1.6's
CI passed in 12.7 minutes at commit f47d630, against the aim of 30 (the
plan, section Portrait derivative (release 1.6), gives every part). CI of 1.7, alone in a fresh clone with an empty home folder at commit
4d53ce7, passed in 17.4 minutes.

| Target | What it does |
|---|---|
| `make` | every result: synthesis, the 1.0 layout through its ECO stage, the 1.1 ECO on it, the 1.2 layout, the 1.3 edit on it, the 1.4 grade, the 1.5 change on it, the 1.6 derivative, its 1.7 correction, the GDS and the hand-off views of all eight |
| `make model` | regenerates the test cases from the reference model and compares them with `tests/cases` |
| `make sim`, `make sim-four-state`, `make regress` | the testbench in two states, in four states, and at LANES 1, 2 and 3 |
| `make synth place` | approved cell list, synthesis, floorplan, grid, scan and placement |
| `make finish` | clock tree, routing, fill, final database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, SPEF, one SDC per mode, netlist |
| `make check-views` | loads each view in a fresh session and fails on any warning |
| `make release-views` | copies the LEF and Liberty views to `views/`, which sign-off holds every build to |
| `make closure-report` | worst paths by class, clock tree figures and cell growth of the final layout |
| `make eco-trial` | the ECO stage on a copy of the routed database with raised margins |
| `make eco-sources` | applies the 1.1 RTL and bench patches to copies under `build/eco/src` |
| `make eco-sim`, `make eco-regress`, `make eco-sim-four-state` | the 1.1 testbench on the patched RTL |
| `make eco-layout` | the 1.1 ECO: synthesis of the patched RTL, logic, scan, clock, placement, routing and timing steps, GDS |
| `make eco-views`, `make eco-check-views` | hand-off views of 1.1, and their load check with no arc from an input port to an output port |
| `make eco-closure-report` | the closure report of the 1.1 layout |
| `make recovery-layout`, `make recovery-views` | the 1.2 layout on 1.1's outline and pins, GDS, and its hand-off views |
| `make recovery-check-views`, `make recovery-check-arrival` | the 1.2 views' load and arc check; the clock's arrival and the depth inputs held to 1.1's, from both closure reports |
| `make recovery-signoff` | the whole sign-off run of 1.2 with the project's own checks on its layout |
| `make power-sources`, `make power-sim`, `make power-regress`, `make power-sim-four-state` | the 1.3 RTL patch applied to copies under `build/power/src`, and the testbench on it |
| `make power-layout`, `make power-views` | the 1.3 netlist, the edit on the 1.2 clock tree stage, routing to GDS, and its hand-off views |
| `make power-check-arrival`, `make power-check-interface` | the clock's arrival and the interface held to 1.1's, from both closure reports |
| `make power-signoff` | the whole sign-off run of 1.3 with the project's own checks on its layout |
| `make grade-sources`, `make grade-sim`, `make grade-regress`, `make grade-sim-four-state` | the 1.4 RTL patch applied after 1.1's and 1.3's to copies under `build/grade/src`, and the testbench on it at 689.6 ps |
| `make grade-synth`, `make grade-layout`, `make grade-views` | the grade's synthesis, layout with spare cells on the 1.1 outline and pins, GDS, and its hand-off views |
| `make grade-check-depth`, `make grade-check-spares` | the depth inputs' setup held to 150 ps on the grade's closure report, with the clock's arrival printed; the spare-cell check |
| `make grade-check-start`, `make grade-start` | the committed outline and pins held to the 1.1 final layout, and their rewrite from it |
| `make grade-signoff` | the whole sign-off run of 1.4 with the project's own checks on its layout |
| `make metal-sources`, `make metal-sim`, `make metal-regress`, `make metal-sim-four-state` | the 1.5 RTL and bench patches applied after the older ones to copies under `build/metal/src`, and the testbench on them |
| `make metal-synth`, `make metal-layout`, `make metal-views` | the 1.5 synthesis netlist from 1.4's and the change list, the change stage on the 1.4 final database, GDS, and the hand-off views |
| `make metal-check-equiv`, `make metal-check-layouts`, `make metal-equiv-fails` | the proofs of the 1.5 layout, its synthesis netlist and the RTL; 1.5 against 1.4 under the two state conditions; both refusing a wrong change list |
| `make metal-check-layers`, `make metal-check-spares`, `make metal-check-vt` | the masks of 1.4 and 1.5 compared layer by layer; the spares held to the change list; the approved list and SLVT share with the used spares as design cells; each has a failing case (`make metal-check-layers-fails`, `metal-check-spares-fails`, `metal-check-vt-fails`) |
| `make metal-check-arrival`, `make metal-check-interface`, `make metal-check-depth` | the clock arrival within 1 ps of 1.4's, the interface held to 1.4's, and the depth inputs, from both closure reports |
| `make metal-picture` | the placement pictures of 1.4 and 1.5 and the two changed regions |
| `make metal-signoff` | the whole sign-off run of 1.5 with the project's own checks on its layout |
| `make portrait-sources`, `make portrait-sim`, `make portrait-regress`, `make portrait-sim-four-state` | the 1.6 RTL and bench patches applied after the older ones to copies under `build/portrait/src`, and the testbench on them; `make portrait-revision-fails` runs it on a copy that still reads 0x105 |
| `make portrait-synth`, `make portrait-layout`, `make portrait-views` | the 1.6 synthesis at 740.7 ps, the portrait layout with spare cells to GDS, and its hand-off views |
| `make portrait-check-floorplan`, `make portrait-check-spares`, `make portrait-check-clock-slew` | the outline, SRAM blocks and pins read from the abstract; the spare flops behind their gates; the clock-tree slew at every pin, each corner and mode; each has a failing case (`-fails`) |
| `make portrait-check-depth`, `make portrait-closure-summary` | the depth inputs held to 150 ps, and the clock arrival and port classes printed, from the 1.6 closure report |
| `make portrait-check-fifo` | the proof of the output FIFO's level on the 1.6 RTL, with its failing case (`portrait-check-fifo-fails`) |
| `make portrait-change-test`, `make portrait-change-layout-check`, `make portrait-change-equiv` | the test change on a copy of the 1.6 database, sign-off's routing, LVS, slack and clock checks on it, and its proof; `portrait-change-equiv-fails` with the gate left tied |
| `make portrait-check-fails` | every failing case of the project's 1.6 checks |
| `make portrait-picture` | the routed picture and the placement by unit of 1.6 |
| `make portrait-signoff` | the whole sign-off run of 1.6 with the project's own checks on its layout |
| `make correction-NAME` | the 1.6 rule `portrait-NAME` with the 1.7 settings: sources, simulation, synthesis, layout with 1.6's outline and the 1.7 layout constraints, views, checks, picture, signoff |
| `make correction-latency-fails`, `make correction-event-fails` | the 1.7 bench on the 1.7 RTL with the 1.6 input stage, and with the event word's reset put back: each fails in its one run at LANES 1, 2 and 3 |
| `make correction-check-interface` | each port class of 1.7 corrected by its clock's mean shift from 1.6, within budget; `-fails` shows it failing |
| `make correction-check-fails` | every failing case of the project's 1.7 checks |
| `make signoff` | `make correction-signoff` (1.7 whole with its own checks), then the lock and rebuilt views of 1.0 to 1.6 |
| `make signoff-older` | the whole sign-off runs of 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 with their own checks, one at a time |

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The synthesis, layout, simulation and
equivalence tools, and the versions used, are listed in `tools/`. Generated
files go under `build/`, which may be a link to a cache folder. Everything is
rebuilt from the committed files.
