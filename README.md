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
was released.

![Routed layout](runs/routed.png)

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

Release 1.1 **passes sign-off**. Its release run, the sign-off command whole
on `signoff/teesta_fpf_eco.toml` with `--release` at commit 8840a93, ended
SIGNOFF PASS with 31 checks passed and none pending, the lock, rebuilt,
frozen, goals and record checks among them. The scan shift, approved-list and
Vt share, floorplan, view and arc, equivalence, idle-power and four-state
reset checks passed on the same layout in the recording run at 5a78bc5.
`signoff/pending` does not exist. That recording run's own sign-off of 1.1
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

What is not checked, for both releases: the sign-off command's DRC deck
samples 75 of the die's 374 windows a run. The kit has no LVS deck and no
antenna rules, and the SRAMs are black boxes with a typical view only, so
their paths, power and drop are estimates. The 1.1 bench leaves three
survivors in the default mutant draw, one of them in the changed input stage,
and its notes (`eco/bench.rst`) give the reason for each and the bench's
weaknesses; `tb/README.rst` does the same for 1.0. At three lanes the 1.1
input buffer costs one cycle a line, so a 640 x 480 frame takes 310,371
cycles times lanes there, 0.1% over the goal that the built one-lane block
meets. `doc/integration.rst` lists the rest, such as dynamic drop.

## Release 1.0

Release 1.0 is commit 0eb55f4 (tag v1.0, RTL frozen at f09866f), signed off
by its release run (`runs/release_1_0.rst`). Its RTL, bench, constraints,
flow, design file, views and synthesis script are unchanged, so `make` still
builds its database and GDS byte for byte, and the 1.1 ECO starts from that
database. `make signoff` runs the sign-off command on both configurations,
`signoff/teesta_fpf.toml` for 1.0 and `signoff/teesta_fpf_eco.toml` for 1.1,
and the project's own checks on both layouts. The 1.0 part ran again in the clean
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
| `eco/bench.rst` | what the 1.1 testbench patch changes and adds |
| `runs/README.rst` | the table of flow runs and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`. That runs two parts side by side, on 8 threads each. One is the
testbench with its coverage and mutants through the sign-off command, for
1.0 and then for the patched RTL of 1.1. The other is the reference model
check, synthesis, floorplan and placement with their checks, the early
sign-off run, the clock tree, routing and final database, the slack check on
the routed layout and the equivalence proof of the final netlist against the
RTL, then the 1.1 ECO on that database with its own slack check, equivalence
proof and view checks. In a fresh clone with an empty home folder, beside a
copy of the lock, it took 19.5 minutes at commit 9f26432.

| Target | What it does |
|---|---|
| `make` | every result: synthesis, the 1.0 layout through its ECO stage, the 1.1 ECO on it, the GDS and the hand-off views of both |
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
| `make signoff` | the whole sign-off run of 1.1 and of 1.0, each with the project's own checks on its layout |

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The synthesis, layout, simulation and
equivalence tools, and the versions used, are listed in `tools/`. Generated
files go under `build/`, which may be a link to a cache folder. Everything is
rebuilt from the committed files.
