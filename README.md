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
built from the approved cell list only.

![Routed layout](runs/routed.png)

## Targets and results

This is release 1.0, at commit 0eb55f4 (RTL frozen at f09866f, one
lane). The figures come from its release run from a clean checkout, recorded
in `runs/release_1_0.rst`: `make`, then `make signoff` (the sign-off command
whole with `--record`, and the project's own checks), then the command with
`--release`, each on the same layout. Paths, power and drop that touch the
SRAMs rest on their typical-only view and are estimates.

| Target | Limit | Measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 22 ps uncertainty, 5% OCV | 740.7 ps, slack >= 0 | +22.7 ps |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +6.3 ps (func, FF), +8.5 ps (shift, FF) |
| fabric clock and scan shift | 2.5 ns, 10 ns | met in both modes at every corner |
| port budgets (270 ps in, 300 ps out, AHB 1.25 ns, scan 3 ns) | from the mean clock arrival | sdc and clocks checks pass, port skew 11 ps |
| `s_axis_tuser` to `s_axis_tready` in one cycle | both stream budgets | +67.5 ps setup at SS, +29.5 ps hold at FF |
| throughput, 640 x 480 frame | 310,000 cycles x lanes | 307,868 cycles at one lane |
| latency of a corrected pixel, less stalls | 32 cycles | 26 in the workload, 28 at most over all runs |
| outline | 1.3:1 at 63% starting utilisation | core 214.8 x 165.2 um (1.300:1), 63.0% at the floorplan, 68.9% final |
| die area, die aspect | at most 37,250 um2, 1.29 to 1.31 | 37,156 um2, 219.132 x 169.56 um (1.292) |
| signal layers, supply layers | M2 to M7, M8 and M9 | M2 to M7, supply pins on M9 |
| static IR drop per rail, each SRAM at 1.5 mW over Liberty | 3% | 0.86% (block share, ideal supplies at its M9 pins) |
| SLVT share of standard cells | 28% | 10.1% |
| cells outside the approved list | 0 | 0 |
| idle power against workload standard-cell power | 15% | 5.5% (2.73 mW against 49.7 mW) |
| size | about 80,000 cells | 76,863 synthesised, 85,023 placed |
| router and DRC markers | 0 | 0 and 0 |
| coverage, mutants | 90%, 85% and 70% | 99.9% lines, 98.1% branches, 93% and 90% |
| equivalence of the final netlist with the RTL | proved | proved (layout to synthesis and synthesis to RTL) |
| hand-off views | load cleanly, equal to the released ones | `make check-views` passes, sign-off's rebuilt check passes |

## What is closed and what is open

The block **passes sign-off** and is released as 1.0. The whole run ended
SIGNOFF PASS with none pending, the release run passed its bars, and the scan
shift, approved-list, Vt share, floorplan, view, equivalence, idle-power and
four-state reset checks passed on the same layout. `signoff/pending` does not
exist. The closure record (`runs/closure.rst`) gives the worst paths by class,
the clock tree and where the cells added after synthesis came from.

What is not checked: the sign-off command's DRC deck samples 75 of the die's
374 windows a run, and three draws have passed (the default seed and seeds 2
and 3), so at most 225 windows have been through the deck. The kit has no LVS
deck and no antenna rules, and the SRAMs are black boxes. The SRAMs have a
typical view only, so their paths, power and drop are estimates. The default
mutant draw leaves four survivors and a second draw three. The testbench
notes (`tb/README.rst`) give the reason for each, and list the weaknesses of
the bench. `doc/integration.rst` lists the rest, such as dynamic drop.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the block plan: bit-exact function, pipeline and latency, memories, clocks and resets, floorplan, power grid, clock tree, reference model |
| `doc/interface.rst` | ports, stream rules, framing errors, latency, registers, grid load, snapshot and resets, to verify from |
| `doc/integration.rst` | what chip integration receives: views, pins, supply pins and the chip's grid, clocks and budgets, resets, scan, power, and what was not checked |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `tb/README.rst` | the testbench runs and what each checks |
| `runs/README.rst` | the table of flow runs and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`. That runs two parts side by side, on 8 threads each. One is the
testbench with its coverage and mutants through the sign-off command. The
other is the reference model check, synthesis, floorplan and placement with
their checks, the early sign-off run, the clock tree, routing and final
database, the slack check on the routed layout, and the equivalence proof of
the final netlist against the RTL. In a fresh clone with an empty home
folder it took 12 minutes at commit fec1821.

| Target | What it does |
|---|---|
| `make` | every result: synthesis, the layout through the ECO stage, the GDS and the hand-off views |
| `make model` | regenerates the test cases from the reference model and compares them with `tests/cases` |
| `make sim`, `make sim-four-state`, `make regress` | the testbench in two states, in four states, and at LANES 1, 2 and 3 |
| `make synth place` | approved cell list, synthesis, floorplan, grid, scan and placement |
| `make finish` | clock tree, routing, fill, final database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, SPEF, one SDC per mode, netlist |
| `make check-views` | loads each view in a fresh session and fails on any warning |
| `make release-views` | copies the LEF and Liberty views to `views/`, which sign-off holds every build to |
| `make closure-report` | worst paths by class, clock tree figures and cell growth of the final layout |
| `make eco-trial` | the ECO stage on a copy of the routed database with raised margins |
| `make signoff` | the whole sign-off run and the project's own checks |

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The synthesis, layout, simulation and
equivalence tools, and the versions used, are listed in `tools/`. Generated
files go under `build/`, which may be a link to a cache folder. Everything is
rebuilt from the committed files.
