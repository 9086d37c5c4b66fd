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
with one lane, 16 `fakeram_256x64` macros and about 78,000 synthesised cells,
built from the approved cell list only.

![Routed layout](runs/routed.png)

## Targets and results

Measured by the whole sign-off run recorded in `runs/first_full_pass.rst`
(commit 0c7477b, one lane), and by the project's own checks on the same
layout. Paths, power and drop that touch the SRAMs rest on their
typical-only view and are estimates.

| Target | Limit | Measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 22 ps uncertainty, 5% OCV | 740.7 ps, slack >= 0 | +5.9 ps |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +8.1 ps (shift, FF), +8.5 ps (func, FF) |
| fabric clock and scan shift | 2.5 ns, 10 ns | met in both modes at every corner |
| port budgets (270 ps in, 300 ps out, AHB 1.25 ns, scan 3 ns) | from the mean clock arrival | sdc and clocks checks pass, port skew 19 ps |
| throughput, 640 x 480 frame | 310,000 cycles x lanes | 307,868 cycles at one lane |
| latency of a corrected pixel | 32 cycles | 26 in the workload, 28 at most over all runs |
| outline | 1.3:1 at 63% starting utilisation | 1.298:1, 62.9% at the floorplan, 69.0% final |
| signal layers, supply layers | M2 to M7, M8 and M9 | M2 to M7, supply pins on M9 |
| static IR drop per rail, each SRAM at 1.5 mW over Liberty | 3% | 1.22% |
| SLVT share of standard cells | 28% | 11.9% |
| cells outside the approved list | 0 | 0 |
| idle power against workload standard-cell power | 15% | 5.5% (placed layout) |
| size | about 80,000 cells | 75,006 synthesised, 83,560 placed |
| router and DRC markers | 0 | 0 and 0 |
| coverage, mutants | 90%, 85% and 70% | 99.9% lines, 98.7% branches, 97% and 90% |

## What is closed and what is open

The block is **not signed off**. The last whole sign-off run ended SIGNOFF
FAIL with 27 checks passed and one failed: the `rtl` check finds 864
registers of the line buffer's write queues whose next state differs from
the RTL in a queue state that the design never reaches (a push past the end
of a one-entry queue). The RTL fix is small and is the next change. The
equivalence proof of the synthesised netlist against the RTL by the
project's equivalence tool ended inconclusive, while the final netlist is
proved equal to the synthesised one. Both items stand in `signoff/pending`
with their figures.

Closed at commit 0c7477b: the full RTL at one lane with the self-checking
testbench (11 runs, two-state and four-state, and LANES 1, 2 and 3 in the
regression), the reference model and its cases, constraints for `func` and
`shift`, the flow from synthesis to GDS with scan, clock tree, routing, fill
and an ECO stage, and every other sign-off check (timing at all corners in
both modes, electrical, crossings, gate simulation, equivalence of the final
netlist with the synthesised one, power, IR drop, DRC, LVS). The scan shift,
approved-list, Vt share, floorplan, four-state reset and idle-power checks
pass. The RTL is not yet declared frozen, because of the `rtl` item above.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the block plan: bit-exact function, pipeline and latency, memories, clocks and resets, floorplan, power grid, clock tree, reference model |
| `doc/interface.rst` | ports, stream rules, framing errors, latency, registers, grid load, snapshot and resets, to verify from |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `tb/README.rst` | the testbench runs and what each checks |
| `runs/README.rst` | the table of flow runs and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the reference model check, the testbench and its mutants through
the sign-off command, synthesis, floorplan and placement with their checks,
the early sign-off run, the clock tree, routing and final database, the slack
check on the routed layout, and the equivalence proof of the final netlist.

| Target | What it does |
|---|---|
| `make` | every result: synthesis, the layout through the ECO stage, the GDS and the hand-off views |
| `make model` | regenerates the test cases from the reference model and compares them with `tests/cases` |
| `make sim`, `make sim-four-state`, `make regress` | the testbench in two states, in four states, and at LANES 1, 2 and 3 |
| `make synth place` | approved cell list, synthesis, floorplan, grid, scan and placement |
| `make finish` | clock tree, routing, fill, final database and GDS |
| `make views` | hand-off views: LEF, Liberty per corner, SPEF, SDC and netlist |
| `make signoff` | the whole sign-off run and the project's own checks |

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The synthesis, layout, simulation and
equivalence tools, and the versions used, are listed in `tools/`. Generated
files go under `build/`, which may be a link to a cache folder. Everything is
rebuilt from the committed files.
