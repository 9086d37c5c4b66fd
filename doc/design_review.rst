=============
Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan, and who worked concrete cases through it. Each row below is a fault they
showed, with its fix and the test or run that covers it. Rows 1 to 10 come from
the first round and rows 11 to 16 from the second. Rows 17 to 23 come from a
reading of the signed-off layout's scripts, records and hand-off views. Row 24
comes from repeating the 1.0 sign-off from a clean checkout. Rows 25 to 32
come from the review of the release 1.1 input buffer's plan by a reader who
had only the requirements, the plan and the change, before its RTL. Rows 33
to 35 come from a reading of the release 1.1 records, and rows 36 to 40 from
a review of the release 1.2 targets that hunted for ways in which a power
saving could be reported without being made. Rows 41 to 44 come from the
review of the release 1.2 power plan by a reader who had only the
requirements, the plan and the records, before any flow change was kept.
Rows 45 to 48 come from a reading of the release 1.2 records, and rows 49 to
52 from a review of the release 1.3 targets against the RTL and those
records. Rows 53 and 54 come from the review of the release 1.3 plan and its
RTL change by a reader who had only the requirements, the plan, the records
and the change, before the layout was kept. Rows 55 to 57 come from a second
such review of the final form of the change. Rows 58 to 61 come from a
reading of the release 1.3 records, rows 62 to 66 from a review of the
release 1.4 targets that recomputed their budgets, and rows 67 to 74 from
the review of the 1.4 plan and its RTL change by a reader who had only the
requirements, the plan, the records and the change, before the change was
kept. Rows 75 to 79 come from a reading of the release 1.4 records, rows
80 to 85 from a review of the release 1.5 targets, and rows 86 to 91 from
the review of the 1.5 plan, its change list and its RTL change by a reader
who had only the requirements, the plan, the records, the change and the
1.4 netlists, before the layout change was kept. Rows 92 and 93 come from a
reading of the release 1.5 records, and rows 94 to 98 from the review of the
first plan of release 1.6, an area recovery of 1.5 in an outline 10% smaller,
which made 1.6 a derivative on a portrait outline at the specification's 63%.
Rows 99 to 107 come from the review of the 1.6 plan by a reader who had the
requirements, the plan, the records and the trial layouts, and who worked
the outline, SRAM blocks, pins, grid, depth inputs, reads, hold, spare
gates, change test, classifier and CI through it. Rows 108 to 110 come from
the review of the release 1.7 corrections by a reader who had the interface,
the plan and the patch, and who worked starts of frame in every input-stage
mode at LANES 1 to 3 and resets at each phase of a count in flight through
benches of its own, and from a reading of the first 1.7 layout's interface.
Run names refer to the testbench runs in ``tb/README.rst`` and to the flow
runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The latency sum left out the wait for an output beat's fourth pixel,
       whose window ends in the next input beat, and gave the classifier too
       few cycles. One lane reached 33 cycles against 32.
     - serious
     - Pipeline of 25 cycles plus 4/LANES: 29 at one lane, 27 at two and
       three. The bound is defined for a burst, with outside stalls
       subtracted.
     - Latency assertion on every interior pixel in every run,
       ``FIGURE latency_max`` in the workload run, ``make regress`` at
       LANES 1, 2 and 3.
   * - 2
     - The classifier had no ray for its centre pixel. At two lanes the ray of
       (100, 50) was made 320 cycles before the pixel was classified.
     - serious
     - The grazing test uses the centre point, which has the ray's direction
       for any depth above 0.
     - ``geometry`` case: grazing walls on both sides of the threshold.
   * - 3
     - The residual threshold scaled with N^2, so one patch was flagged with 9
       valid points and kept with 6. Fewer than 3 points, or collinear points,
       gave a zero adjugate and the pixel was kept.
     - serious
     - Threshold TAU x N^2 from a nine-entry table. N below 3 or a degenerate
       normal flags the pixel.
     - ``geometry`` case: one patch with 9 and 6 valid points, an isolated
       return, collinear neighbours.
   * - 4
     - Back-to-back frames with HEIGHT = 1 mod 3 overwrote a row set that was
       still draining, and the configuration arrived too late for an 8 x 3
       frame after a 640-wide one.
     - serious
     - A start-of-frame beat is held until the previous frame has entered the
       output FIFO and the snapshot is taken.
     - ``b2b`` run: heights 3, 4, 5 at W = 8 and 1024, register changes
       between frames, 8 x 3 after a 1024-wide frame.
   * - 5
     - With the front-end gate closed in idle, the first beat after idle was
       accepted without a clock and the start of frame was lost. A grid word
       met the same gate, and a held FIFO beat could be sent twice.
     - serious
     - Wake-up register on ``s_axis_tvalid``, ``s_axis_tready`` includes it,
       the enable covers grid words and frames, the output gate stays open
       while ``m_axis_tvalid`` is high, crossing receivers ungated.
     - Idle wake-up and grid-while-idle runs, long sink stalls in
       ``backpressure``, idle power from the flow.
   * - 6
     - rst_n during a grid-word handshake left request and acknowledge
       unequal, and ``s_axis_tready`` stayed high while the units were still
       in reset.
     - serious
     - Each reset enters the other domain through its own synchroniser and
       clears both ends of each crossing. A grid write ends with ERROR if a
       reset comes first. Minimum reset lengths are stated in both clocks.
     - Reset runs: each reset alone and both, in every cycle of the grid
       handshake, at the minimum length, from a random start state, with an
       access in the first cycle after each reset.
   * - 7
     - The last-row drain and the padding of short lines ignored the credits.
       W = 1024 with the sink low for 500 cycles overflowed the FIFO.
     - moderate
     - Drain reader and padding generator take a credit for each beat.
     - ``backpressure`` run: 500-cycle stalls across a 1024-wide drain and a
       padded frame.
   * - 8
     - The arithmetic is about 87 multipliers a lane, so two lanes might pass
       the cell count that sign-off fits on this machine.
     - serious
     - Trial synthesis at two lanes first, then LANES set nearest 80,000
       cells, outline and budgets from the synthesised area.
     - First synthesis record in ``runs/``.
   * - 9
     - The macro's Liberty charges every clock edge, enabled or not, so twelve
       line-buffer macros burned about 44 mW in idle.
     - moderate
     - A clock gate per macro on its access enable and a root gate for the
       line buffer. The grid is sized for Liberty power plus 1.5 mW a macro.
     - Idle-power script and sign-off IR drop at the workload.
   * - 10
     - Channels of 10 um between macros get no tap rows, and the 50 ps hold at
       the macro inputs needs whole-drive buffers.
     - moderate
     - Channels of at least 14 um, taps placed by script, hold buffers in the
       cell budget.
     - Tap rule in the early sign-off run on the placed design, hold at the
       fast corner in the first full pass.
   * - 11
     - Reads of row y for row y+1's first columns hit the banks into which row
       y's last points were still being written, two cycles apart each way.
       A bank allows one access a cycle and the lanes never stall.
     - serious
     - A write buffer per bank: reads go first, writes take the next free
       cycle, and a read that matches a waiting write is forwarded.
     - Every run that crosses a row boundary (all frame runs), random source
       gaps in ``backpressure``.
   * - 12
     - Root clock gates closed during reset, so synchronously reset units did
       not see a clock edge. Five beats left in the output FIFO were sent
       after the reset.
     - serious
     - Every root gate is forced open from reset assertion until the last
       unit has left reset, and the minimum reset length counts it.
     - Reset runs with beats held in the FIFO under a sink stall.
   * - 13
     - Asynchronous reset assertion changed ``ahb_hreadyout`` and
       ``ahb_hresp`` inside the fabric's input budget, and cleared crossing
       flops of a running domain in mid-cycle.
     - serious
     - Assertion is synchronised as well as release, in each domain.
     - Reset runs with the reset applied at random phases.
   * - 14
     - A 12-bit offset overflow had no rule, and clipping kept a flying pixel
       on a plane that contains the ray.
     - serious
     - An offset that does not fit in 12 signed bits flags the pixel.
     - ``geometry`` case: offsets just inside and just outside 12 bits.
   * - 15
     - A fabric reset during the configuration snapshot left the frame with
       stale registers or hung the stream.
     - serious
     - The fabric reset cancels the snapshot, the start-of-frame beat stays
       held, and the core asks again after the fabric leaves reset.
     - Reset runs: hresetn in every cycle of a snapshot.
   * - 16
     - ``s_axis_tready`` rose D cycles before the input stage left reset.
     - serious
     - ``s_axis_tready`` is gated by the last stage of the reset fan-out.
     - Reset runs: a source that keeps offering beats through the reset. A
       copy without the fan-out term passed them too, because no port shows
       it (listed under what is not checked in ``tb/README.rst``).
   * - 17
     - The ECO read sign-off's parasitics whenever they were newer than its
       database, an input that its make rule did not list, so two clean
       builds could differ by whether a sign-off ran between them. The stage
       had also never repaired anything.
     - serious
     - The ECO reads the finishing stage's own extraction of its database,
       which make lists, and hold repair keeps the setup margin. A trial on
       a copy with raised margins repairs and reroutes.
     - Record of the ECO trial; the release run from a clean checkout.
   * - 18
     - The README's picture showed the database before the ECO, not the one
       handed off.
     - minor
     - ``make picture-routed`` draws the final database.
     - README picture, release record.
   * - 19
     - The plan derived the outline from the first synthesis, called the
       SRAM's bare footprint a budget with its halo, and gave latency figures
       of a stand-in lane.
     - moderate
     - The plan derives the core, the die, the channels and the latency from
       the frozen design's own figures, and the settings comment is fixed.
     - Block plan, sections Floorplan and Pipeline and latency; the outline
       goals of sign-off in the release run.
   * - 20
     - The records did not show the worst paths by class, the clock tree's
       figures or where the cells added after synthesis came from.
     - moderate
     - ``make closure-report`` writes them from the final layout.
     - Closure record.
   * - 21
     - The hand-off SDC and timing models came from the layout's constraints,
       where the scan ports carry functional budgets, not from the modes
       that sign-off judged.
     - serious
     - One SDC for each sign-off mode, resolved against the final netlist,
       and the timing models from the functional mode without
       ``set_driving_cell``.
     - ``make check-views`` and ``check-views-fails``; the released views
       under ``[[rebuilt]]`` in every sign-off run.
   * - 22
     - The path from ``s_axis_tuser`` to ``s_axis_tready`` spends both stream
       budgets, and no record gave its slack.
     - moderate
     - The closure record gives its slack at SS and FF, and the timing
       models carry it as a combinational arc.
     - Closure record; integration notes, section on that path.
   * - 23
     - The integration notes called M8 and M9 free for the chip's grid while
       the block's supply pins are its own M9 straps.
     - moderate
     - The notes give the supply pins' layer, width, pitch and offsets, what
       the LEF abstract blocks, and the share of the 3% drop left for the
       chip.
     - Integration notes, section Supply pins and the chip's grid; sign-off's
       drop figure in the release run.
   * - 24
     - The mutant figure of the 1.0 bench moved between two whole runs of
       the same checkout: 28 of 30 caught (93%) in the release run and 29 of
       30 with 3 proved equivalent (96.7%) in a repeat, because the sign-off
       command proved mutant 25 equivalent in one run and not in the other.
     - minor
     - The records give the figure as a range over the runs made and name
       mutant 25 as the one whose proof decides it. The bench notes keep its
       explanation.
     - Release record of 1.0 and README, section on results.
   * - 25
     - A long line breaks the 32-cycle bound at one lane. With five extra
       beats on a line, even if the input stage drops one a cycle, a pixel
       of the line above reaches 33 cycles. No design can bound this, since
       the source decides how many beats are dropped.
     - moderate
     - The interface counts the cycles in which the port accepts a beat that
       the block drops as stalls of the source, like a cycle without
       ``s_axis_tvalid``.
     - Latency assertion of the 1.1 bench in the framing run, which sends
       long lines.
   * - 26
     - What ``rst_n`` does to the input buffer was not stated to the edge,
       and a start of frame waiting in the buffer is lost with it, unlike
       1.0, where it waited at the port and survived.
     - moderate
     - The interface gives the edges at which ``s_axis_tready`` falls and
       rises after ``rst_n``, and that a lost start of frame takes its frame
       with it.
     - Reset runs of the 1.1 bench: each reset alone and both, with the
       buffer empty and holding a start of frame, at the minimum length,
       from a random start state, with an access in the first cycle after.
   * - 27
     - "The first beat after idle waits two cycles" had no definition of idle
       at the ports, and fails in the enable's four-cycle tail, during a
       grid load in idle, and after a reset.
     - moderate
     - The interface defines idle at the ports and lists the cases in which
       a beat is taken in its first cycle.
     - Wake-up check of the 1.1 bench after each idle period.
   * - 28
     - Three lanes miss the throughput goal (103,457 x 3 = 310,371), and the
       plan gave the wrong cause: the first beat of a line is taken a cycle
       later because the buffer lets a beat in only when the input stage is
       ready at the next edge.
     - minor
     - Not fixed. A two-cycle look-ahead would need the input stage's
       readiness two cycles ahead. The block is built with one lane, which
       meets the goal, and the plan states the three-lane figure and cause.
     - ``make eco-regress`` prints the frame time at each lane count.
   * - 29
     - The three-lane latency of 25 cycles holds only for the workload's
       width. At a width that is a multiple of 12, up to 27 cycles are
       possible.
     - minor
     - The plan names the figure as the workload's and gives the case.
     - ``make eco-regress`` at LANES 3; not run at such a width.
   * - 30
     - The snapshot rule said "before the beat is first offered" where every
       write before acceptance is in the snapshot, and rested on a
       frame-start event whose timing was not stated.
     - minor
     - The interface states the rule at acceptance, says that the frame is
       counted when the input stage takes the beat, after the snapshot, and
       keeps one window in which the order is free.
     - Register and back-to-back runs of the 1.1 bench, which write the next
       frame's registers only after ``FRAME_COUNT`` has counted the frame.
   * - 31
     - The plan still stated 1.0 behaviour in its sections on the input
       stage, clock gating and reset sequencing, and the interface's list of
       cases with ``s_axis_tready`` low left out the gap at three lanes.
     - minor
     - Those sections now say what 1.0 did and what 1.1 does, and the list
       is complete.
     - None; a document item.
   * - 32
     - Synthesis gates the entry's data flops with clock gates on the push
       enable, so ``s_axis_tvalid`` reaches clock-gate enables as well, a
       path the plan did not list.
     - minor
     - The plan lists the path, and the ECO clocks the new gates one level
       above the nearest leaf so that their flops keep their neighbours'
       timing.
     - Input-to-register class of the ECO's closure report, which covers
       the gates' enables.
   * - 33
     - The 1.1 ECO's placement repair buffered a released net of 33 loads
       that a plane-fit-to-classifier path reads. The path fell from 50.4 to
       13.9 ps on the flow's extraction, and ``frozen`` passed, since its
       list (ports, pins, pin order, outline, placement, clock tree) judges
       cells and places but not connections.
     - minor
     - Recorded. A later ECO holds released nets out of its repair, as it
       holds released cells. Release 1.2 is a new layout and does not carry
       it.
     - ECO record of 1.1, section Before and after.
   * - 34
     - The worst input class of 1.1 is ``m_axis_tready`` into the output
       FIFO's level, +34.3 ps at func SS. The output side reads the
       downstream ready deep in the same cycle, as the input side did before
       1.1.
     - minor
     - Open. The fix for a later release is a registered ready on the output
       side. It is kept out of 1.2, which changes no RTL.
     - Closure report of each release, class of the stream inputs.
   * - 35
     - The 1.1 part of ``make signoff`` took 3,600 s and lost a gate-level
       run to a time-out while CI shared the machine, and the 1.0 part ran
       later as its own target, which is how its ``rebuilt`` failure on 1.1's
       models came to light. A whole sign-off of every release in one
       command no longer fits a session beside other runs.
     - minor
     - ``make signoff`` runs 1.2 whole and the lock and rebuilt views of 1.0
       and 1.1; ``make signoff-older`` runs the older whole sign-offs.
     - Release run of 1.2.
   * - 36
     - The saving could be made with no power saved: at SS the unchanged
       layout reads about 19% less, work moved into the SRAMs or a larger
       SLVT share (leakage that the typical corner hides) also reads as a
       gain.
     - serious
     - 1.2 keeps 1.1's power mode, corner, SRAM power and workload; total
       and SRAM power no higher than 1.1's; SLVT share at most 1.1's 10.4%.
     - Goals of the 1.2 configuration; the SLVT check at 10.4%; release run.
   * - 37
     - A baseline mixing measures: the idle check's frame window on 1.0 gives
       49.7 mW and sign-off's whole run 46.55 mW, so a 4.5% cut would have
       passed as 10%.
     - serious
     - The baseline is sign-off's power check on the 1.1 layout, recorded
       first. The idle check's figures are compared only with themselves.
     - Run record Power recovery of release 1.2, section Baseline.
   * - 38
     - Sign-off's power check needs the final layout, so a placement figure
       against the routed baseline counts the missing tree, hold buffers
       and wires as savings.
     - serious
     - Each change is judged by a pair at the same stage with the same
       estimate, and only routed layouts are compared with the baseline.
     - Run record Power recovery of release 1.2, section Changes.
   * - 39
     - Drop-in was geometry only: a cheaper tree can move the mean clock
       arrival that the chip balances to, the released floorplan derives the
       die from the netlist's area, and a home-made LEF comparison would
       repeat sign-off's ``frozen``.
     - serious
     - ``[frozen]`` from the 1.1 final layout keeps ports, pins, pin order
       and outline; the die and core are read from that layout; the mean
       arrival stays within 5 ps of 1.1's at each corner.
     - ``frozen`` in the release run; clock tree section of the closure
       report.
   * - 40
     - The plan of the release never ran the ``rebuilt`` and ``lock`` checks
       of 1.0 and 1.1, where 1.1 had just met a pattern clash.
     - moderate
     - ``make signoff`` runs them for both older configurations.
     - Release run of 1.2.
   * - 41
     - The 150 ps of slack from the depth inputs into the input buffer that
       1.1 gave the chip is lost in a layout made by the 1.0 flow: the 1.1
       ECO kept it with a repair of its own, and a trial of 1.2 put the
       ``ready`` register 113 um from its pin, about 57 ps at SS, while
       setup repair that gives slack back would spend any margin left.
     - serious
     - The 1.2 layout constraints raise the depth inputs' delay by 160 ps
       for every repair (150 ps and 10 ps for the difference between the
       layout's extraction and sign-off's), so the register is placed and
       sized to keep it.
     - Closure report of 1.2 on sign-off's extraction, class of the depth
       inputs, at least 150 ps.
   * - 42
     - The 5 ps allowed on the mean clock arrival comes out of the chip: the
       port budgets count from 1.2's own mean, so a mean 3.8 ps later at FF
       takes 3.8 ps from every depth-input hold slack at the chip, where
       1.1's worst was 8.1 ps. The plan also compared figures of two timers.
     - moderate
     - The arrival is compared with 1.1's on the same timer and extraction,
       corner by corner, the integration notes give each shift, and the
       depth inputs' hold slack at FF is checked to exceed the shift at FF.
       The constraints are released files and keep their reference.
     - Closure reports of 1.1 and 1.2 on sign-off's extraction.
   * - 43
     - Scan chain lengths, and with them each chain's ``scan_out`` polarity,
       change with every new stitching: six chains of a 1.2 trial flipped
       against 1.1, and the integration notes still gave 1.0's table, which
       was wrong for 1.1 on four chains.
     - minor
     - The integration notes give each release's chain table, taken from
       the layout's chain list. A test program is made for each release.
     - Scan shift simulation through every chain of 1.2.
   * - 44
     - The plan gave 1,012 gates from synthesis and 153 enables, where the
       netlist has 1,016 inferred gates in 131 groups of one clock and
       enable, and 22 more in the RTL's wrappers.
     - minor
     - Corrected in the plan.
     - Merge stage's log.
   * - 45
     - The drop-in bound on the mean clock arrival at the port registers
       mixed the registers that capture the inputs with those that launch
       the outputs, while the figures it quoted were the mean over every
       register. 1.2's port registers moved -5.1 ps at FF on ``clk``, and
       what the chip's receiver sees, the register-to-output hold at FF
       corrected by the mean's shift, moved from 37.3 to 35.8 ps.
     - minor
     - The mean over every register is judged, and each port class's slack
       corrected by its clock's shift. The port registers' own mean is
       printed and not judged.
     - Arrival and interface checks of 1.3.
   * - 46
     - 1.2 missed its power goal by 0.146 mW while its record named a
       0.32 mW lever, the classifier's threshold table, set aside as too
       small, and the claim that no other register group had a nameable load
       condition rested on no table.
     - moderate
     - A register census of the 1.2 netlist, by group, with power and
       activity, and the table's enable in 1.3.
     - Plan section Power closure (release 1.3); run record of 1.3.
   * - 47
     - Hold buffers on scan paths rose from 1,693 to 2,060 with the new
       stitching, and they switch with their registers' data in functional
       mode.
     - minor
     - Their power is given in the census (2,048 by the census's rule,
       0.133 mW). Stitching in clock-tree order is not part of 1.3.
     - Plan section Power closure (release 1.3).
   * - 48
     - CI alone in a fresh clone took 31 minutes with the 1.2 parts, and the
       patched RTL adds a function run and a layout.
     - minor
     - The 1.3 function checks run beside the flow, which takes longer, and
       the 1.2 and 1.3 layouts run side by side after the 1.1 ECO.
     - CI run of 1.3 in a fresh clone.
   * - 49
     - The table sits on the lane's gated clock, which is stopped while the
       snapshot is taken, so a table loaded by the snapshot's pulse keeps
       TAU 64 into a frame at TAU 100, and at LANES 2 and 3 a shared load
       request is cleared by the first lane to wake.
     - serious
     - Each lane keeps a load request, set where the configuration copy
       loads and cleared at that lane's next clock edge, and its table loads
       behind its own gate at that edge. (A first form moved one table onto
       the snapshot's gated clock; its layout moved the clock's arrival, see
       the run record.) ``rst_n`` alone after a write of 200 gives 200 at
       the next snapshot, and both resets with no write give 64.
     - Testbench runs ``b2b`` (TAU 100, 32, 200, 16 and 65,535), ``resets``
       and ``registers`` at LANES 1 to 3 on the patched RTL.
   * - 50
     - The port registers' mean, as a drop-in figure, blocks a layout whose
       interface is fine, and passes one whose launch registers move early
       while its capture registers move late.
     - serious
     - Drop-in is judged on the mean over every register and on each port
       class's slack corrected by its clock's shift, with the
       register-to-output hold at FF at least 32.3 ps.
     - ``make power-check-interface`` on sign-off's extraction.
   * - 51
     - A mutant that holds a new enable open changes no output, and
       sign-off's mutant runs carry no assertions, so no better test exists
       for it.
     - serious
     - Such a mutant is left to sign-off's proof, and listed with its reason
       if the proof does not settle it. Other survivors get a better test.
       The table's assertion is written in the patched RTL.
     - Mutant run of the patched RTL.
   * - 52
     - Rebuilding under the number 1.2 from a new netlist would change
       handed-off views and the scan chain table under the same names.
     - serious
     - The new layout is release 1.3, and 1.2 is rebuilt byte for byte and
       keeps its pending row.
     - ``rebuilt`` and ``lock`` of 1.2 in ``make signoff``.
   * - 53
     - In the first form of the change, the table's assertion was armed at
       the first edge of the snapshot's clock, whatever that edge loaded. From an unknown start the clock
       gate's enable is unknown, so the gated clock makes an unknown edge at
       the first core clock edge, arms the check, and it fails four times in
       each of the nine entries before the reset load lands. Eight of the
       eleven runs exit with an error in four states although the bench
       passes.
     - moderate
     - The check is armed only by a real load, which an unknown enable does
       not make (in the final form, by the lane's load request). The
       four-state check also fails a run with a failed assertion.
     - ``make power-sim-four-state`` and ``make power-check-xcheck`` on the
       patched RTL; ``make xcheck-fails-assertion``.
   * - 54
     - The 1.3 chains have new lengths (834, 835 and 836 flops on ``clk``),
       and 14 of the 16 ``clk`` chains change their polarity at
       ``scan_out`` against 1.2, so a 1.2 test program fails on them. The
       integration notes had no 1.3 row.
     - minor
     - The integration notes give the 1.3 chain table from the layout's
       chain list, by polarity.
     - Scan shift simulation through every chain of 1.3.
   * - 55
     - No test notices if the saving is undone: a request that never clears,
       or the table gate's enable held high, passes every run at LANES 1 to
       3 with the assertion silent, since the table then loads as in 1.2.
     - moderate
     - None in the RTL. Such a mutant changes no output, so it is left to
       sign-off's proof, and the saving itself is measured by sign-off's
       power check on the routed layout.
     - Mutant run of the patched RTL; power check of 1.3.
   * - 56
     - The RTL comment said that a lane's clock is stopped while the
       snapshot is taken. A reset that arrives during the capture runs the
       lanes at that edge (21 such edges in the ``resets`` and
       ``crossings`` runs). The request is still right, because setting it
       wins over clearing it.
     - minor
     - Comment and plan corrected.
     - Testbench runs ``resets`` and ``crossings`` on the patched RTL.
   * - 57
     - At LANES 2 and 3 lane 0 always wakes with or after the other lanes in
       the bench, so a request of every lane cleared by lane 0's enable
       would pass, although the RTL clears each lane's own.
     - minor
     - Listed as a weakness of the locked bench, which this release does
       not change.
     - None.
   * - 58
     - The header of the 1.3 sign-off configuration and the opening of its
       power record said that the table moved onto the snapshot's clock and
       was laid out by the 1.2 flow. The release has the table behind its
       own gate with a per-lane request, made as an edit on the 1.2 clock
       tree stage.
     - minor
     - Both texts corrected.
     - None needed.
   * - 59
     - Register-to-register setup of 1.3 fell from +14.0 to +9.1 ps,
       because the step that gives slack back to power rode on the 1.2
       database into the repair after the edit, and ``hclk``'s mean arrival
       at SS is +5.0 ps against 1.1, at the drop-in bound. A later change
       on the 1.3 database has no room on either.
     - minor
     - The integration notes and the 1.4 record say so. The grade does not
       give slack back to power.
     - Grade flow without that step (plan, Speed grade (release 1.4)).
   * - 60
     - CI took 39.6 minutes alone, not broken down by part, against the
       specification's aim of 30.
     - moderate
     - CI keeps the grade's function checks and flow and leaves the locked
       layouts and function runs of 1.0 to 1.3 to ``make`` and
       ``make signoff``; the plan gives minutes per part.
     - CI alone in a fresh clone with an empty home, timed by part.
   * - 61
     - No release carries spare cells, so any change after tape-out needs
       every mask again.
     - moderate
     - Spare cells in 1.4, about 1% of the placed cells in clusters.
     - Spare-cell check of 1.4; integration notes' cluster map.
   * - 62
     - A depth-input target scaled to 140 ps gives away 10 ps of what 1.1
       promised the chip: depth data at 270 + 150 = 420 ps would miss setup
       by about 9 ps on a layout at +141 ps.
     - serious
     - The grade keeps 150 ps, absolute.
     - Depth-input check on the grade's closure report.
   * - 63
     - No check would judge the depth-input target. Sign-off has no figure
       for one class, and the project's arrival check that held it also
       judges the 5 ps arrival bound, which the grade lifts.
     - serious
     - A depth-input check that reads the grade's closure report on
       sign-off's extraction, holds the depth inputs to 150 ps and prints
       the clock's mean arrival without judging it.
     - ``make grade-check-depth`` in ``make signoff``;
       ``make grade-check-depth-fails``.
   * - 64
     - CI cannot return to 30 minutes by running parts side by side. Two
       8-thread parts already share 15 cores, and the grade's floorplan
       would wait for the serial 1.0 flow and 1.1 ECO, about 48 minutes on
       1.3's precedent.
     - serious
     - The grade starts from a committed copy of the 1.1 final layout's
       outline and pins, written by ``scripts/start_outline.py``, and the
       older layouts leave CI.
     - CI alone in a fresh clone, timed by part; ``make grade-check-start``.
   * - 65
     - About 860 spare cells in the SLVT share's count would lower it by
       about 0.3 points.
     - minor
     - Spares are counted apart from the share and the size.
     - The cell-list check's figures with and without them.
   * - 66
     - The one spare latency cycle (31 of 32) was open to both a lane stage
       and an output-side register stage, and both together give 33.
     - minor
     - The plan keeps the cycle for a lane stage. The grade uses none, and
       the output side chooses between precomputed candidates instead of
       registering the ready.
     - Locked bench latency at LANES 1 to 3.
   * - 67
     - The spare flops hang on the ungated core clock, so the free tree grows
       from 19 to 62 buffers and 89 flops are clocked in idle, about 0.4 mW
       more, an idle ratio of about 7.2% against the plan's 6.2%.
     - minor
     - The plan counts them in its estimate. They stay on the free clock, so
       that a spare flop can serve any unit.
     - Idle-power check of 1.4.
   * - 68
     - A spare flop that a metal fix brings into use is outside every chain,
       and the floorplan check exempts it by name, against full scan.
     - moderate
     - The plan says that such a fix must stitch the flop in, changing that
       chain's length and polarity. The spare-cell check fails a spare
       whose output has a load, so a used spare cannot pass unnoticed.
     - ``make check-spares-fails`` (a spare output with a load).
   * - 69
     - The plan gave three minutes to a CI row that holds sign-off's early
       check, which alone took 186 to 347 s in earlier CI logs, and the
       slack check 253 to 528 s.
     - minor
     - The CI table gives the measured minutes of each part.
     - CI alone in a fresh clone, timed by part.
   * - 70
     - The flow settings were judged before routing. Routed, the three trials
       gave setup +12.6, +10.2 and +6.3 ps and hold +7.1, +9.2 and +4.8 ps,
       and the kept flow had the least margin.
     - minor
     - The denser placement is dropped. Merged gates and the power price
       stay, with the best routed hold.
     - Routed trials in the plan; sign-off of 1.4.
   * - 71
     - The bench targets of the grade ran at 740.7 ps, because the
       simulation include read the period from the released design file.
     - minor
     - The period comes from the design file under test. All runs pass at
       689.6 ps.
     - ``make grade-regress`` at 689.6 ps.
   * - 72
     - The budget table's 1.0 column put a depth-input path (+22.1 ps) in
       the other-input row. 1.0's worst other input is +35.0 ps.
     - minor
     - Table corrected.
     - None needed.
   * - 73
     - The SLVT budget rows missed 1,028 cells of the lane outside its four
       units.
     - minor
     - A row for the rest of the lane.
     - Unit count of the grade's final layout.
   * - 74
     - The plan sent a packed beat to the array when the level is 0 and the
       head is leaving. The RTL passes it to the head and keeps the level at
       0.
     - minor
     - Text corrected.
     - Equivalence of the output stage with 1.3's at LANES 1 to 3.
   * - 75
     - All 88 spare flops are on ``clk`` and none on ``hclk``, so a change of the
       register port that needs a flop cannot be made in metal. That is why
       flag only takes an unused value of MIN_SUPPORT.
     - minor
     - The integration notes say so. The next new layout puts a share of its
       spare flops on ``hclk`` beside the register port.
     - Integration notes, Release 1.5.
   * - 76
     - ``runs/routed_1_4.png`` is a routing view in which neither the units
       nor the spare clusters can be told apart, though the run record says
       that it shows the clusters.
     - minor
     - A placement picture with the units and the spare clusters marked, for
       1.4 and 1.5.
     - Run record of the metal-only change.
   * - 77
     - The README's paragraph on what is not checked dates from 1.1 and stands
       below five releases.
     - minor
     - It says which releases each point covers.
     - README.
   * - 78
     - The spare flops' clock costs about 0.4 mW by the integration notes'
       estimate, on a clock that they need only once a change uses them.
     - minor
     - Recorded for the next new layout (spare flops behind a spare clock gate
       tied closed, which a metal change opens). Nothing in 1.5.
     - None in 1.5.
   * - 79
     - Mutant 94 (bit 5 of the output FIFO's level held at 0) is called
       equivalent in every reachable state without a proof.
     - minor
     - The bench notes keep it as not proved.
     - Testbench notes, Release 1.4.
   * - 80
     - The change stage would stop at its first disconnect: 1.4 marks the
       combinational spares, the tie cells and both tie nets ``dont_touch``,
       and a released pin that keeps the tie net's wire would short to the
       new net.
     - serious
     - The stage lifts ``dont_touch`` from the used spares and their tie nets,
       releases the pins, takes the whole wire off each net that lost a pin,
       connects, routes and sets ``dont_touch`` back on the tie nets.
     - Change stage log; sign-off's layout check with no short or open.
   * - 81
     - No synthesis netlist of 1.5: with 1.4's as ``files.synth`` the changed
       outputs differ, and a fresh synthesis rebuilds the lane's arithmetic,
       so ``equiv`` is left with undecided points.
     - serious
     - ``metal/synth_netlist.py`` writes the 1.5 synthesis netlist from 1.4's
       and the change list's function section.
     - Sign-off's ``equiv`` and ``rtl`` on 1.5; the project's proof of that
       netlist against the 1.5 RTL.
   * - 82
     - A proof that nothing else changed would constrain the wrong signals: the
       ``hclk`` register field can still be 15 while the core's copy is not,
       the address can still select index 9 while the data phase is not a
       read, and a constraint on ``dp_index`` alone drops the unaligned and
       byte-size accesses at 0x024.
     - serious
     - The constraints are ``u_regs.config_min_support`` not 15 and
       ``!(u_regs.dp_read && u_regs.dp_index == 9)``, and nothing wider.
     - The 1.5-against-1.4 proof and its failing case.
   * - 83
     - CI would reach about 28 minutes with 1.4's and 1.5's routed checks both
       in it.
     - minor
     - 1.5's routed checks replace 1.4's.
     - CI timed by part.
   * - 84
     - The masks that change cannot be read from sign-off's figures, which
       count vias only as a total, and M1 was left out of the layers held.
     - minor
     - ``scripts/gds_layers.py`` compares the 1.4 and 1.5 GDS layer by layer,
       with a failing case; M1 is among the layers aimed at.
     - Its table in the run record of the metal-only change.
   * - 85
     - Any write with bits 3:0 all ones now selects flag only, and a decode
       that drops one bit would pass tests at 0, 1, 8, 9 and 14.
     - minor
     - Integration warning; bench cases at 7, 11, 13 and 0xFFFF_FFFF.
     - Testbench runs of 1.5.
   * - 86
     - No bench change yet: the locked ``registers`` run reads 0x00000105 at
       0x024 where it expects the 0 of an unused address, at every lane
       count.
     - serious
     - A 1.5 bench patch takes 0x024 off the unused addresses and checks
       REVISION.
     - Testbench runs of 1.5 at LANES 1 to 3.
   * - 87
     - Flag only is never simulated: no run plays the flag_only case, so the
       bench passes with the classifier's new input tied to 0, or with the
       select gate's pin left on its old net.
     - serious
     - A run of the flag_only case, and register writes of 15 and back in
       mid-frame.
     - Testbench runs of 1.5; gate-level runs of the layout.
   * - 88
     - The 1.5-against-1.4 proof applies its constraints at every register,
       so a wrong edit that acts only at MIN_SUPPORT 15 elsewhere in the
       design would pass it.
     - minor
     - None in that proof, whose constraints are the specified ones. Such an
       edit fails the proofs of the layout against the 1.5 synthesis netlist
       and of that netlist against the 1.5 RTL, which are not constrained.
     - The three proofs of 1.5 and their failing cases.
   * - 89
     - The plan's hold argument was wrong: with one gate per read data bit the
       path from ``dp_read`` to ``ahb_hrdata`` would have two cells where it
       had four, and the output's minimum delay is 0.
     - minor
     - The argument is dropped. Hold is read at FF from the layout, ports
       included.
     - Sign-off timing of 1.5 at FF in both modes.
   * - 90
     - Two figures were wrong: bits 3 and 12 of ``out_depth`` use an OAI21,
       and the index-9 net spans about 58 um.
     - minor
     - Text corrected, and the REVISION gates moved (see the plan).
     - Run record of the metal-only change.
   * - 91
     - The requirements put an ECO's RTL and test changes in ``eco/``, while
       this change kept them under its own folder.
     - minor
     - The 1.5 RTL and bench patches stand in ``eco/``.
     - ``make metal-sources``.
   * - 92
     - The unit placement of 1.5 puts the classifier's cells in two groups
       about 180 um apart (9,576 cells of arithmetic beside the plane fit and
       376 cells of its last stage beside the output stage), and no record
       says which nets join them or what they cost.
     - minor
     - The 1.6 plan names them (three connections, all of them the merged
       flag, through a chain of repair buffers) and places the classifier
       from the data flow, between the plane fit and the output stage.
     - The 1.6 placement picture by unit and its paragraph in the run record.
   * - 93
     - Mutant 94 of the output FIFO's level is called equivalent without a
       proof (row 79).
     - minor
     - A proof that the level never passes 27 on the 1.6 RTL, with the
       mutant compared against the design under that invariant.
     - ``make portrait-check-fifo`` and its failing case on a copy with 29
       credits.
   * - 94
     - A die of 33,440 um2 at 1:1.3 leaves a core of about 31,864 um2, on
       which 1.0's 11,122 um2 of cells and the SRAMs' 11,236 um2 start at
       70.2% against the specification's 63%. At 63% the cells would have to
       fall to about 8,838 um2, 20% under 1.0's.
     - serious
     - The outline follows the derivative's own synthesis at 63%, and the job
       became a derivative with another outline.
     - The floorplan check at 63 +/- 1 on 1.6 (62.98%).
   * - 95
     - The outline was to follow from 1.2's placement density of 0.80, which
       is the placer's target over cells padded by one site a side, not a
       cell density, and which cost 1.4 about 5.7 ps of hold at FF.
     - serious
     - Void with the outline at 63%. The plan derives the placement density
       from the padded area over the rows left after cuts and taps.
     - The plan, section Portrait derivative (release 1.6), Placement
       density.
   * - 96
     - The 1.5 change stage accepts only combinational spares on tie nets and
       its list has no register line, so an ``hclk`` spare flop or a gated
       spare tree could never be used.
     - serious
     - An extended copy of the stage and the list format for 1.6, and a test
       list that adds an ``hclk`` register behind the opened spare gate.
     - ``make portrait-change-layout-check``, ``portrait-change-equiv`` and
       ``portrait-change-equiv-fails``.
   * - 97
     - Replacing 1.5's routed checks in CI with early, floorplan, pin, spare
       and equivalence checks would drop sign-off's slack check, so CI would
       no longer judge negative slack against ``signoff/pending``, and a flow
       that fails on slack would block every landing once a miss is listed.
     - serious
     - CI keeps sign-off's slack check on the routed 1.6 layout, and the flow
       does not stop on slack alone.
     - CI timed by part (the plan, section Portrait derivative, Continuous
       integration).
   * - 98
     - The floorplan check held the core's ratio at 1.30 +/- 0.01, and a core
       at its edge gives a die outside the locked goal. The spare-cell check
       took only spare flops on the ungated ``clk``. The planned power goal
       of 42.21 mW was smaller than the spares' cost without a spare gate.
     - minor
     - The 1.6 floorplan check reads the ratio on the die; the spare check
       takes spare flops on either clock behind their gate; power is reported
       against 1.3 by cause, without a goal.
     - ``make portrait-check-floorplan``, ``portrait-check-spares`` and their
       failing cases; the power split in the run record.
   * - 99
     - On the first trial layout ``s_axis_tvalid`` into the input buffer's
       ready register had +116.5 ps at func SS, 33.5 ps short of 150 ps. The
       flow took 1.0's layout constraints, which lost the 160 ps hold-in of
       1.2 and 1.4 (row 41), and the plan called the path a pin, a buffer
       and a short wire where it is nine cells deep.
     - serious
     - The 1.6 layout takes 1.2's constraints (+189.9 ps on sign-off's
       extraction), and the plan gives the path and the hold-in.
     - ``make portrait-check-depth`` in ``make signoff``; the run record.
   * - 100
     - The hazard of the west clock pin was argued from the insertion, which
       cancels at the ports because the budgets count from the mean
       arrival. What costs is a port register's skew against the reference:
       on the first trial the ready register was clocked 42.7 ps early.
     - minor
     - Hazard rewritten; the depth-input check bounds the result.
     - ``make portrait-check-depth``.
   * - 101
     - The drop limit was not shared with the SoC's grid, whose drop adds to
       the block's. The placed estimate of 2.91% would leave the SoC 0.09%.
     - serious
     - The plan gives the block 1% of the 3% on each rail and the SoC 2%,
       read from sign-off's figure (0.58% and 0.49%); the integration notes
       give the SoC its share. Sign-off refuses a tighter limit in the 1.6
       configuration beside the included one, so the share is not a
       sign-off limit.
     - Sign-off's IR check; integration notes, section Release 1.6.
   * - 102
     - The plan said that sign-off times the spare flops behind a tied gate
       as clocked. OpenROAD finds the gates' outputs at logic 0 and no clock
       edge at any of the 88 spare flops, and the change test timed nothing.
     - minor
     - Text corrected to what the timers show. The change test's sign-off
       runs its slack and clock checks, which time the opened branch.
     - ``make portrait-change-layout-check``.
   * - 103
     - The floorplan check took the 63% from the flow's own setting, so a
       setting of 0.60 would have moved the floorplan and the check
       together.
     - minor
     - The check holds the specification's 63% itself. Sites and rows stay
       rounded to the nearest whole number, which gives 62.98%.
     - ``make portrait-check-floorplan``.
   * - 104
     - The region densities in the plan came from the placed trial and were
       below even its placed areas (middle band 52% against 55.8% in the
       final layout).
     - minor
     - The table is taken from the final layout, with fill, taps and decaps
       left out.
     - The plan, section Portrait derivative, SRAM blocks.
   * - 105
     - Not every SRAM read is captured in its channel: 82 of the 128 capture
       registers of row set 2, banks 2 and 3, stand outside their channel,
       which the ray interpolator's queue registers fill.
     - minor
     - Text corrected. The reads keep at least +415 ps at SS.
     - The plan, section Portrait derivative, Timing plan.
   * - 106
     - The integration notes had no section on 1.6, though the
       specification points to one, and the plan's clock figures were the
       trial tree's estimate.
     - minor
     - Integration notes, section Release 1.6, with pins, supply pins,
       arrival by clock and corner, port classes, scan chains and the spare
       map; the plan's clock figures from the final closure report.
     - The release run.
   * - 107
     - The pin sides and the outline conflict with the requirements' outline
       target (input west, output east, AHB and scan south, 1.3:1 wide), and
       the plan did not say that the second SoC's slot replaces it.
     - minor
     - Stated in the plan and in the integration notes.
     - ``make portrait-check-floorplan`` on the 1.6 sides.
   * - 108
     - The register port cannot tell a word taken as zeros from a word that
       was never taken, so no port-level test sees the 1.6 event-word fault:
       the 1.6 bench passed while about 24 zero words a crossings run were
       taken.
     - serious
     - An RTL assertion that no word of zeros reaches the counters, armed by
       the first reset; the crossings run sweeps ``rst_n`` over a count in
       flight.
     - ``make correction-event-fails``: the crossings run fails on the
       assertion at LANES 1 to 3 with the word's reset put back.
   * - 109
     - At LANES 2 and 3 the late padding leaves the row before a cut at 29
       and 28 cycles, inside the bound, so the bound alone catches it only at
       one lane.
     - moderate
     - The plan states that the row keeps the latency of a whole frame, and
       the b2b run compares it with the same row of a whole frame.
     - ``make correction-latency-fails`` at LANES 1 to 3.
   * - 110
     - The first 1.7 layout clocked the register port 10.0 ps later than 1.6
       at FF, so a SoC balanced to 1.6 would have seen -1.9 ps of hold at the
       AHB inputs.
     - serious
     - The 1.7 layout constraints hold the inputs on ``hclk`` 14 ps inside
       their hold budget; each port class is judged as 1.6's balance sees
       it.
     - ``make correction-check-interface`` and its failing case.
