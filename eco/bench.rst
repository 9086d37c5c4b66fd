==================================
Teesta-FPF testbench, release 1.1
==================================

Release 1.1 puts a one-beat input buffer behind the depth input port, and
``s_axis_tready`` becomes a register. The testbench of 1.1 is the released
``teesta_fpf_tb`` with one patch, which make applies to a copy next to the
patched RTL. It runs the same eleven runs, drives and watches the ports only,
and takes what it expects from the Teesta-FPF interface and from the
reference model's case files. The Teesta-FPF testbench notes describe how the
bench works. This note gives what the patch changes.

Model of the input buffer
=========================

In 1.0 a start of frame was accepted only after its configuration snapshot,
so the bench wrote the next frame's registers as soon as the beat moved. In
1.1 the beat is accepted into the buffer and waits there for the previous
frame and for the snapshot, and a write made after the acceptance may still
land in the snapshot. The bench therefore writes the next frame's registers
only after FRAME_COUNT has counted the frame, which is what the interface asks
of software (section Configuration snapshot). The check point after each start
of frame polls FRAME_COUNT in the same way before it waits the usual 32
``hclk`` cycles and reads the counters and STATUS. FRAME_ACTIVE and the counts
are therefore read at the times of 1.1.

The events of a beat (frame start, short frame, short line, long line, long
frame) happen when the input stage takes it. In a cycle with
``s_axis_tready`` high the input stage takes the beat held in the buffer, so
the bench counts an accepted beat as held until the next such cycle. Its
events stay open until then. A core reset that comes meanwhile treats them as
possibly lost, because ``rst_n`` discards the buffer.

After a reset the bench knows the counts only within bounds, and FRAME_COUNT
can no longer show whether a given frame has started. Until the next check
point a register write for the next frame waits until the start of frame has
been seen leaving the buffer (``s_axis_tready`` high again, or the frame's
first output beat). The check point waits for the output of the frames before
it and then settles as usual.

When ``hresetn`` meets a start of frame at the port or in the buffer, either
configuration may follow, as in 1.0, and the bench tells them apart at the end
of the first line. A start of frame that is held in the buffer before its
snapshot can have been asked for must take the reset values.

Beats that the block drops (the extra beats of a long line, and long frames)
count as stalls of the outside in the latency, as the interface asks (section
Latency). Latency runs from the acceptance into the buffer, as before.

The stream inputs no longer change at the clock edge. The source and the sink
decide their values at the edge, and the ports take them 0.3 ``clk`` periods
later. On three cycles in ten the ports first take the opposite values at 0.15
periods, and on another three they go to the opposite values at 0.6 periods
and back at 0.8, while ``clk`` is low. The workload run drives the inputs
once a cycle at 0.3 periods, because its switching activity gives the power
figures.

New checks
==========

The checks of 1.0 all stay. These are added.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Check
     - Interface section
     - Runs
   * - ``s_axis_tready`` changes only at a rising ``clk`` edge, whatever the
       stream inputs do inside the cycle.
     - Depth stream in
     - all
   * - A beat offered after idle (256 quiet cycles, no frame in progress, no
       grid word being stored) sees ``s_axis_tready`` low in its first two
       cycles and high in the third.
     - Depth stream in
     - every case start, registers, crossings
   * - ``s_axis_tready`` is low at the first five ``clk`` edges after ``rst_n``
       rises. The start of frame offered from the end of a core reset is taken
       at the sixth.
     - Resets
     - all (initial reset), resets, crossings
   * - ``s_axis_tready`` is low in the cycle after a beat with ``s_axis_tuser``
       or ``s_axis_tlast`` was accepted.
     - Depth stream in
     - all
   * - When ``s_axis_tready`` is high with a beat of pixels in the buffer (no
       tuser, no tlast, not dropped), the previous such take is at least
       4 / ``LANES`` cycles back and the ``LANES``-th previous at least 4.
     - Depth stream in
     - all
   * - At most 28 + 2 x (longest line in beats) + 4 beats with pixels are
       accepted during one sink stall.
     - Depth stream in
     - framing, backpressure, resets
   * - A start of frame held in the buffer through ``hresetn`` keeps
       ``s_axis_tready`` low until ``hresetn`` rises, and its frame takes the
       register reset values.
     - Resets
     - resets
   * - A start of frame that ``rst_n`` discards from the buffer is not counted
       in FRAME_COUNT.
     - Resets
     - resets
   * - A frame of one beat of depth 0 comes out as zeros of class 3, and the
       start of frame behind it waits at the port while it is in the buffer.
     - Framing errors
     - framing
   * - FRAME_COUNT counts a frame whose start of frame was accepted. The poll
       gives up after 4,000 reads with no beat moving at either stream port.
     - Configuration snapshot
     - all but workload

Reset trials
============

After the twelve random trials of 1.0, each resets run makes six more, one
for each reset and buffer state. All start from the random state of those
runs, use pulses of the minimum length and come in mid-traffic, with register
transfers running into the reset.

=================== ===================================================================
Buffer              Set-up and expected outcome
=================== ===================================================================
start of frame held The next pass's start of frame follows the last beat of a frame with
                    no gap, so it is accepted while that frame is still in the pipeline.
                    The reset pin falls about 7 ``clk`` cycles after the acceptance.
                    ``rst_n`` and both resets discard the beat, FRAME_COUNT must not count
                    it, and the source sends again from the first frame not fully received.
                    ``hresetn`` alone keeps it, and its frame must start with the reset
                    values.
empty               The source stops in mid-frame until a cycle with ``s_axis_tready`` high
                    and no beat offered, which leaves the buffer empty, and stays stopped
                    until the reset ends.
=================== ===================================================================

In each of these trials a beat is offered in the first ``clk`` cycle after the
reset ends, and the register port gets the first-cycle transfer of 1.0. After
``rst_n`` alone the beat is the start of frame that the source sends again.
After ``hresetn`` alone it is the beat that waits behind the held start of
frame, or the next beat of the stopped frame. After both resets the frame's
registers must be written again before its start of frame, so the source
first offers a beat of no frame (depth 0 with tlast), which the block drops as
a long frame. The resets runs do this after every core reset that leaves no
start of frame to offer.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What 1.1 adds
   * - workload
     - Nothing new. ``FIGURE frame_cycles`` and ``FIGURE lanes`` as before.
   * - geometry
     - Sixteen frames whose registers change, each written after FRAME_COUNT
       has counted the frame before.
   * - framing
     - One-beat frames of depth 0 in front of frames 2 and 5, the second with
       tlast on its only beat. Frame 2's own start of frame ends its line, so
       a start of frame with tlast waits in the buffer behind another frame.
   * - b2b
     - A start of frame after a 1024-wide frame is accepted while that frame's
       last row drains and waits in the buffer (up to 1,074 cycles at one
       lane), with the next beat at the port. Registers change between frames
       and are written after FRAME_COUNT.
   * - backpressure
     - As b2b and framing (without the one-beat frames), with gaps and stalls.
   * - limits
     - Nothing new.
   * - registers
     - The start of frame after 2000 idle cycles checks the wake-up.
   * - grid
     - Nothing new.
   * - resets (seeds 9 and 11)
     - The six trials above.
   * - crossings
     - The snapshot sweep now runs from the offer of the start of frame to its
       leaving the buffer (32 cycles at one lane, 33 at two, 24 at three), so
       resets land at the port, in the buffer and after the take.

Results
=======

Every run passes in Verilator at ``LANES`` 1, 2 and 3, and at one lane in the
four-state simulator. The eleven runs take about 11 s together in Verilator at
one lane.

=============== ========= ========= ========= ===================
Run             LANES 1   LANES 2   LANES 3   four-state, LANES 1
=============== ========= ========= ========= ===================
workload        31        27        25        31
geometry        31        27        25        31
framing         28        28        25        28
b2b             31        27        25        31
backpressure    29        29        29        29
limits          31        27        25        31
registers       31        27        25        31
grid            31        27        25        31
resets, seed 9  30        22        20        30
crossings       31        27        25        31
resets, seed 11 31        27        25        31
=============== ========= ========= ========= ===================

The table gives ``FIGURE latency_max`` in cycles. The workload run gives
``FIGURE frame_cycles`` of 308,364 at one lane, 154,444 at two and 103,457 at
three.

Strength
========

The sign-off function checks (design, bench, coverage, mutants) pass on the
patched RTL. Of the default draw of 53 mutants, 47 were caught, three were
proved equivalent and three survived. A second draw with another seed, run on
an earlier state of this patch, caught 47 of 51, with one proved equivalent
and three survivors. Four survivors are in RTL that 1.1 does not change and
match the weaknesses in the Teesta-FPF testbench notes (section Not checked).
They are the line buffer's busy and capture terms (two), the output FIFO's
empty test that sends a beat straight to the port register, and the
saturation of an event counter. The other two are in the input stage, which
1.1 changes.

- ``snap_req_q`` stuck at 0 in the input stage's busy term (the front-end
  clock-gate enable). A snapshot is asked for only for a start of frame held
  in the buffer, which keeps the busy term high through the head of the
  buffer. Most runs pause the source right after each start of frame, so
  requests are pending with ``s_axis_tvalid`` low, and the mutant changes
  nothing there. No port stimulus gives a request with an empty buffer.
- ``head == KIND_NONE`` stuck at 1 in ``side_first_last``. The mutant report
  places it in the comparison of a frame's first beat with the line's last
  beat that the Teesta-FPF testbench notes describe, which a stored ``WIDTH``
  of at least 8 never makes true. A mutant of the same comparison in the
  default draw was proved equivalent. The framing run sends two starts of
  frame that also end their lines, one of them held in the buffer behind a
  one-beat frame, and neither shows it.

Each new check was seen to fail once. The released RTL, which still has the
arc from ``s_axis_tuser`` and wakes in the second cycle, fails the checks on
``s_axis_tready`` between edges, on the wake-up, on the held start of frame
through ``hresetn``, on its configuration and on the count after a discarded
start of frame. Mutants of the patched RTL fail the FRAME_COUNT poll, the
wake-up and the beat rate. A copy of the bench that corrupted
``s_axis_tready`` as the bench sees it failed the checks behind tuser and
tlast, after ``rst_n`` (at edge 3 and at edge 6), on the rate at one and three
lanes, on the empty buffer and, with a bound of 6, on the sink stall.

Weaknesses
==========

- The interface lists the last row's drain among the cases with
  ``s_axis_tready`` low. A start of frame right behind a frame's last beat is
  nevertheless accepted while that row drains and waits in the buffer, as
  section Changes at release 1.1 describes. The bench does not check
  ``s_axis_tready`` during a drain or while a short line is padded.
- The input stage takes beats that it drops faster than one every
  4 / ``LANES`` cycles (one cycle after a pixel beat at one lane). The rate is
  checked only for takes of pixel beats.
- The sink-stall bound is loose. Lost or extra output beats are found by the
  scoreboard.
- The held trials rely on time. The reset pin falls about 7 ``clk`` cycles
  after the acceptance and takes hold two edges later, and the shortest wait
  of a start of frame in the buffer seen in any run is 17 cycles at three
  lanes (25 at one). The bench fails a trial whose frame before was already
  out, and the checks on ``s_axis_tready`` show a start of frame that left
  early.
- After a reset the check point reads the counts 32 ``hclk`` cycles after the
  output of the earlier frames, which assumes that the snapshot and the count
  crossing take less. A slower one would fail at the next exact check.
- The empty-buffer trials need ``s_axis_tready`` high with no beat offered,
  which the interface allows but does not promise. A trial fails after 400
  cycles without it.
- The wake-up is checked only after 256 quiet cycles. The interface's idle
  time is four cycles once the input stage is idle, which the bench cannot
  see.
- One-beat frames are sent only in the framing run, and only in its single
  pass.

Release 1.3
===========

The 1.1 bench runs unchanged on the 1.3 RTL (``power/design.json``), whose
only change is the gate on each lane's threshold table and its load request.
All eleven runs pass at LANES 1, 2 and 3, in two states and in four. The
back-to-back run changes TAU through 100, 32, 200, 16 and 65,535 between
frames, and the reset runs take the written value and the reset value as
before. The patched RTL adds one assertion: at every lane clock edge without
a pending load request, each table entry equals ``cfg_tau`` x N^2. It was
seen to fail on a copy whose entry for N = 2 is one too large (``make
power-assertion-fails``).

The default mutant draw on the 1.3 RTL gives the same result as on 1.1's:
47 caught, 3 proved equivalent, and the same three survivors, all in RTL that
1.3 does not change. No drawn mutant falls in the new logic.

Two weaknesses are new:

- A request that never clears, or the table gate's enable held high, loads
  the table at every lane edge as 1.2 did. No output changes, and the
  assertion stays silent, so no run can see it. Such a mutant is left to
  sign-off's proof of no change, and the saving itself to sign-off's power
  check on the routed layout.
- At LANES 2 and 3 lane 0 always wakes with or after the other lanes in
  these runs, so a request of every lane cleared by lane 0's clock would
  pass. The RTL clears each lane's own.

Release 1.4
===========

The 1.1 bench runs unchanged on the grade's RTL (``grade/design.json``) at
the grade's period of 689.6 ps. All eleven runs pass at LANES 1, 2 and 3
in two states, and at one lane in four. The grade changes two things that the bench
sees only through the ports, and neither changes a port in any cycle: the
input buffer's beat register also loads when no beat is offered, and the
output FIFO's next level is chosen by ``m_axis_tready`` from two
candidates. The patched RTL adds one assertion: with the port open and a
beat held, the beat leaves at that edge. It was seen to fail on a copy
whose ready stays high while a start-of-frame or end-of-line beat is held
(``make grade-assertion-fails``).

In the grade's sign-off run the default mutant draw gave 29 caught, 3 proved
equivalent and 1 survivor in the whole draw, and 17 caught and 3 survivors
in the control draw. Three survivors are the ones of 1.1 and 1.3, in RTL
that the grade does not change. The fourth, mutant 94, is in the new level
logic: bit 5 of ``level`` held at 0 where the held-head candidate is formed.
The level never passes 27, because the input stage holds at most 28 beats
in flight (the head and 27 entries), so bit 5 is 0 in every state that the
block can reach and the mutant is equivalent there. No test can catch it,
and the sign-off command's proof did not settle it in its budget.

Release 1.5
===========

Release 1.5 is a metal-only change of the grade. MIN_SUPPORT 15 now selects
flag only, in which a flagged pixel leaves with its input depth and class 2,
and a read-only REVISION register at 0x024 reads 0x0000_0105 (Teesta-FPF
interface, section Changes at release 1.5). The bench of 1.5 is the 1.1 bench
with a second patch, ``eco/metal_tb.patch``, which make applies after the RTL
patch of 1.5. Its runs are the plusargs of ``metal/design.json`` at the
grade's period of 689.6 ps.

The 1.1 bench on the 1.5 RTL
----------------------------

The eleven runs of the 1.1 bench were run unchanged on the 1.5 RTL at LANES
1, 2 and 3 in Verilator. Ten pass at every lane count. The registers run
fails at every lane count, on one check only:

::

    [156.837 ns] ERROR read of 0x024 gives 00000105, expected 00000000

The registers run writes 0xFFFF_FFFF to each unmapped address and reads 0
back, and 0x024 was one of them. It is REVISION now, so this is the change
of the specification and not a fault.

Nothing in the 1.1 bench sees flag only. The cases of 1.4 have frames at
MIN_SUPPORT 0, 1, 2, 3 and 9 only, and the registers run writes all ones to
MIN_SUPPORT only in its pattern loop, where the next pattern writes zeros
before any frame runs. The 1.1 bench would pass a 1.5 RTL with flag only
broken or missing, which the copies below confirm.

What the patch changes
----------------------

Only one expectation of 1.1 is invalidated: 0x024 leaves the list of
unmapped addresses (0x028, 0x02C, 0x03C, 0x400 and 0xFFC stay). Everything
else is added. The bench master gets a mode for back-to-back reads, in
which each address phase is driven in the data phase of the transfer
before, with no idle cycle. A twelfth run, ``+test=flag_only +seed=12``,
plays the new case. Twelve runs is the most that sign-off takes, so later
checks will have to go into the runs that exist.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Check
     - Interface section
     - Runs
   * - REVISION reads 0x0000_0105, and still does after a write of
       0xFFFF_FFFF, which ends OKAY.
     - Register port
     - registers
   * - A read of REVISION with size 0, 1 or 3, and a write with size 0, ends
       with ERROR in exactly two cycles (one wait state).
     - Register port
     - registers
   * - Writes to 0x025, 0x026 and 0x027 end OKAY and reads there return 0.
       The reset values of every register are read after these writes and
       the REVISION write, so a write that lands elsewhere is seen.
     - Register port
     - registers
   * - FRAME_COUNT, REVISION and FRAME_COUNT read back to back return 7,
       0x105 and 7 with no wait state.
     - Register port
     - registers
   * - After ``hresetn`` alone and after both resets, the first transfer
       (still in reset) is in turn a read of ID, a write of TAU or a read of
       REVISION, and a read returns 0. REVISION is then read as 0x105 with
       the other reset values. After ``rst_n`` alone every second first
       access is a read of REVISION (0x105), with the read of TAU right
       after it. A run with resets fails if one of the three kinds never
       had REVISION as its first access.
     - Resets
     - all (initial reset), resets, crossings
   * - The flag_only case comes out as ``out.hex`` gives it.
     - Depth stream out
     - flag_only
   * - Every sample of class 2 carries its input depth in a frame at
       MIN_SUPPORT 15 and 0 in any other frame, and no sample is class 1 at
       15. This rule comes from the interface and not from the model.
     - Depth stream out
     - flag_only
   * - A MIN_SUPPORT write in the middle of a frame is taken by the next
       frame and never by the frame in progress, in both directions between
       15 and the other values.
     - Configuration snapshot
     - flag_only
   * - A write of 0xFFFF_FFFF reads back as 15 and selects flag only for the
       next frame.
     - Changes at release 1.5
     - flag_only
   * - The case has frames at 0, 1, 7, 8, 9, 11, 13, 14 and 15, goes from 14
       to 15 and back, holds a write of 0xFFFF and no framing error. The
       frames at 15 give kept, invalidated and unclassified samples, and the
       others snapped and invalidated ones.
     - (case contents)
     - flag_only

The flag_only run
-----------------

The run plays the flag_only case twice. The first pass is played as the
geometry run plays its case: no gaps or stalls, and each frame's registers
written once FRAME_COUNT has counted the frame before. The bench writes them
as soon as the count moves, so this pass already changes MIN_SUPPORT during
the first lines of the frame before.

The second pass holds each frame's registers back until the source has sent
a quarter, three eighths or half of the frame before (chosen by frame
number). The run fails unless the writes have ended with at least two lines
of that frame still to come, so the frame in progress classifies rows after
the write. In the runs the writes ended between lines 4 and 8 of 16 at three
lanes. Three of these writes go into flag only (from 14, 0 and 14) and three
out of it (to 14, 7 and 14). In this pass a value whose bits 3:0 are all
ones is written as 0xFFFF_FFFF, five writes in all, each read back as 15.

The case was made so that every cause of a flag occurs at 15. The counts
below come from the reference model's trace of each pixel, not from the
bench, which sees only the class. A pixel can have several causes.

=============== ===================== ==========================================
Frames          MIN_SUPPORT           Flagged pixels in each frame
=============== ===================== ==========================================
0 to 10,        15, 14, 15, 7, 11,    325 (few points 26, offset overflow 200,
special windows 13, 8, 9, 1, 0, 15    degenerate normal 27, grazing 145,
                                      residual 188). None snaps at 9 and above,
                                      4 snap at 7, 2 at 8 and 324 at 1 and 0.
11 and 12,      15, and 14 at COS2    501 and 331, grazing in all of them
grazing walls   1100
13 and 14,      15, and a write of    55, residual alone
planar patches  0xFFFF
=============== ===================== ==========================================

Each frame of special windows also has 55 pixels that are not flagged, 156
border pixels and 488 centres of depth 0. Over both passes the run sees, at
15, 2,600 kept, 3,172 invalidated and 6,516 unclassified samples and none
snapped.

Results
-------

All twelve runs pass with the patch at LANES 1, 2 and 3 in Verilator (``make
metal-regress``) and at one lane in the four-state simulator (``make
metal-sim-four-state``). The twelve runs take 16.6 s together in Verilator
at one lane, of which the flag_only run takes 0.4 s. The table gives
``FIGURE latency_max`` in cycles.

=============== ========= ========= ========= ===================
Run             LANES 1   LANES 2   LANES 3   four-state, LANES 1
=============== ========= ========= ========= ===================
workload        31        27        25        31
geometry        31        27        25        31
framing         28        28        28        28
b2b             31        27        25        31
backpressure    28        28        29        28
limits          31        27        25        31
registers       31        27        25        31
grid            31        27        25        31
resets, seed 9  27        24        24        28
crossings       31        27        25        31
resets, seed 11 31        27        25        31
flag_only       31        27        25        31
=============== ========= ========= ========= ===================

The workload run gives ``FIGURE frame_cycles`` of 308,364 at one lane,
154,444 at two and 103,457 at three, as with the 1.1 bench. Three latency figures
differ from those of the 1.1 bench on the same RTL, which gave 29 for
backpressure at one lane, and 26 and 23 for resets seed 9 at two and three
lanes. The read of REVISION added after the first reset moves all later
traffic by a few ``hclk`` cycles against ``clk``.

In the resets runs REVISION was the first access after ``rst_n`` alone three
times, after ``hresetn`` alone once and after both resets three times. The
crossings run gives 32, 31 and 32.

Copies of the RTL
-----------------

Each new check was seen to fail on a copy of the 1.5 RTL with one fault, at
one lane with all twelve runs. No copy is kept in the project.

============================================== ===============================================
Copy                                           Runs that fail, and the check
============================================== ===============================================
flag only compared with 14                     flag_only at frame 0 (depth 0 where 1500 was
                                               expected), by the scoreboard and the class-2
                                               rule
flag only ignores bit 3 (7 selects it)         flag_only at frame 3, MIN_SUPPORT 7
flag only from the live register, not the      flag_only in its first pass. With the first
snapshot                                       pass taken out of a copy of the bench, the
                                               second fails from line 5 of frame 0.
a cluster of one is support enough at 15       flag_only, snapped at MIN_SUPPORT 15
REVISION reads 0x104                           all twelve, by the REVISION read after the
                                               first reset, and registers
REVISION at index 8, ahead of FRAME_COUNT      all twelve (0x024 reads 0 and FRAME_COUNT
                                               0x105)
REVISION decoded from the address on the bus   registers, by the back-to-back reads alone
in the data phase
a read of REVISION takes a wait state          registers, by the back-to-back reads alone
REVISION read at any byte of its word          registers, at 0x025 to 0x027
REVISION takes any size                        registers, by the four size errors
REVISION as a register reset to 0x105          registers, by the read after the write
an ERROR of three cycles                       registers, by the two-cycle check
REVISION decoded from address-phase registers  both resets runs and crossings, by the first
that ignore the fabric reset                   access after ``hresetn`` alone and both
REVISION reads 0 while the core reset crosses  both resets runs and crossings, by the first
                                               access after ``rst_n`` alone
the 1.4 RTL                                    all twelve (REVISION), and flag_only at
                                               frame 0
============================================== ===============================================

The bench's own checks on the case and on itself were seen to fail on bad
input. With the geometry case in place of flag_only, the run reports the
missing settings, no late write into or out of flag only, no write of all
ones and no sample at 15. With the framing case there, it reports the
framing errors and no sample at any value. With the late writes moved to
15/16 of the frame, every one is reported as not in the middle of the
frame. With the count of REVISION first accesses taken out, the resets run
reports all three kinds.

Weaknesses
----------

- The ports do not show why a pixel was flagged. The causes at 15 are
  covered by the making of the case, and the counts above come from the
  model.
- The class-2 rule is checked only in the flag_only run, whose input and
  output beats pair one to one.
- In each resets run REVISION is the first access after ``hresetn`` alone
  only once. The crossings run covers the three kinds about thirty times
  each.
- The back-to-back transfers are reads, and only in the registers run.
- Only REVISION's size errors are held to two cycles. Other size errors keep
  the 1.1 check, which asks only for the ERROR's first cycle.
- A MIN_SUPPORT write between the acceptance of a start of frame and its
  count, where the interface leaves the order free, is not tried.
- The interface does not say which rule holds for a transfer of another size
  at an address that is not word aligned. The RTL ends it with ERROR, and
  the bench does not try it.
- The four-state simulator was not run at LANES 2 and 3.

In the sign-off run of 1.5 the bench passed on the RTL and in the gate-level
runs, with coverage of 99.9% of lines and 98.2% of branches. The default
mutant draw gave 29 of 30 caught (3 more proved equivalent) and 17 of 20
in the control draw. The four survivors are those of 1.4, all in RTL that
1.5 does not change: the line buffer's busy term (31), ``snap_req_q`` in
the input stage's busy term (91), bit 5 of the output FIFO's level (94) and
an event counter's saturation (100). No drawn mutant falls in the logic
that 1.5 adds.

Release 1.6
===========

Release 1.6 is the portrait derivative of 1.5, synthesized and laid out anew
at 740.7 ps. Its function is that of 1.5 except for REVISION, which now reads
0x0000_0106 (major 1, minor 6). The 1.6 RTL is the 1.5 RTL with
``portrait/rtl.patch``, and the bench of 1.6 is the 1.5 bench with a third
patch, ``portrait/tb.patch``, which make applies after
``eco/metal_tb.patch``. Its runs are the twelve plusargs of
``portrait/design.json`` at 740.7 ps.

The 1.5 bench on the 1.6 RTL
----------------------------

The 1.5 bench was run unchanged on the 1.6 RTL at LANES 1, 2 and 3 in
Verilator. All twelve runs fail at every lane count, and every failed check
is a read of REVISION that returns 0x106 where the bench expects 0x105:

::

    [61.827 ns] ERROR read of 0x024 gives 00000106, expected 00000105
    [5939.337 ns] ERROR back-to-back read 1 of 0x024 gives 00000106 with hresp 0, expected 00000105

Every run starts with both resets and reads REVISION with the other reset
values, so every run fails there once. The registers, resets and crossings
runs read REVISION more often. The counts were the same at each lane count.

=============================== ============== ==========================================
Run                             Failed checks  REVISION reads that failed
=============================== ============== ==========================================
workload, geometry, framing,    1              after the first reset
b2b, backpressure, limits,
grid, flag_only
registers                       5              after the first reset, the three reads at
                                               the start of the run, and the second of
                                               the back-to-back reads
resets, seeds 9 and 11          16             the first access after a reset, and the
                                               reset values after ``hresetn``
crossings                       20             as in resets, until the bench stopped at
                                               its limit of 20 errors
=============================== ============== ==========================================

Over the 36 runs there were 192 failed reads and 3 failed back-to-back reads,
all of REVISION. All of them compare against the bench's one constant
``REVISION_VALUE``, which 1.5 set to 0x0000_0105, so this is the change of
the specification and not a fault. The crossings runs stopped at 26.1, 24.5
and 23.7 us out of 183, 149 and 129 us, so most of that run was first seen
with the patch.

What the patch changes
----------------------

The patch changes one line, ``REVISION_VALUE`` from ``32'h0000_0105`` to
``32'h0000_0106``. Every REVISION check of 1.5 reads that constant, so the
checks listed for 1.5 stand as they were, now against 0x106. No check or run
is added.

Results
-------

All twelve runs pass with the patch at LANES 1, 2 and 3 in Verilator (``make
portrait-regress``) and at one lane in the four-state simulator (``make
portrait-sim-four-state``). The twelve runs take 19.9 s together in Verilator
at one lane. The table gives ``FIGURE latency_max`` in cycles.

=============== ========= ========= ========= ===================
Run             LANES 1   LANES 2   LANES 3   four-state, LANES 1
=============== ========= ========= ========= ===================
workload        31        27        25        31
geometry        31        27        25        31
framing         28        28        25        28
b2b             31        27        25        31
backpressure    29        29        29        29
limits          31        27        25        31
registers       31        27        25        31
grid            31        27        25        31
resets, seed 9  30        28        22        30
crossings       31        27        25        31
resets, seed 11 31        27        25        31
flag_only       31        27        25        31
=============== ========= ========= ========= ===================

The workload run gives ``FIGURE frame_cycles`` of 308,364 at one lane,
154,444 at two and 103,457 at three, as in 1.5. The latency figures of
framing at three lanes, backpressure at one and two, and resets seed 9 at
every lane count differ from those of 1.5, which were measured at 689.6 ps.
In the
resets runs REVISION was the first access after ``rst_n`` alone three times,
after ``hresetn`` alone once and after both resets three times, at every
lane count. The crossings run gives 30, 31 and 29 at one lane.

Copies of the RTL
-----------------

The patched bench was run at one lane on copies of the 1.6 RTL with another
REVISION value. No copy is kept in the project.

=================== ====================================================================
Copy                Result
=================== ====================================================================
REVISION 0x105      all twelve runs fail, with 64 failed reads and one failed
                    back-to-back read, all of REVISION
REVISION 0x107      the same, with 00000107 read
REVISION 0x104      the same, with 00000104 read
=================== ====================================================================

The copy at 0x105 fails the registers run with this line first:

::

    [61.837 ns] ERROR read of 0x024 gives 00000105, expected 00000106

``make portrait-revision-fails`` builds that copy next to the patched
sources and passes only if the bench fails on it and the registers run
reports the read of 0x024 above. Without ``portrait/tb.patch`` all twelve
runs pass on the copy and the target fails, which was seen once.

Sign-off
--------

The sign-off function checks were run on the 1.6 RTL with the patched bench
(``--only lock,design,bench,coverage,mutants``). All five pass.

=============== ==========================================================
Check           Result
=============== ==========================================================
lock            0 of 115 locked files missing or changed
design          14 of 14 items
bench           12 of 12 runs BENCH PASS, ``clk`` at 0.7407 ns and
                ``hclk`` at 2.5 ns, ``latency_max`` 28 to 31
coverage        99.9% of lines (1171 of 1172), 98.2% of branches
                (495 of 504)
mutants         29 of 30 caught (3 more proved equivalent) in the
                default draw, 17 of 20 in the control draw
=============== ==========================================================

The four survivors are those of 1.5, with the same numbers and places:

- 31, ``op_access`` stuck at 1 in the line buffer's ``macro_busy`` term.
- 91, ``snap_req_q`` stuck at 0 in the input stage's busy term.
- 94, bit 5 of the output FIFO's ``level`` stuck at 0 in
  ``level_after_held``.
- 100, ``count_full`` of event counter 2 stuck at 0 in the registers.

No drawn mutant falls on REVISION, the only RTL that 1.6 changes. The copies
above stand in for such a mutant.

Weaknesses
----------

- The Teesta-FPF interface still gives 0x00000105 for REVISION (section
  Register port) and has no section on release 1.6.
- The four-state simulator was not run at LANES 2 and 3.
- The gate-level runs of sign-off were not run, because they need the 1.6
  netlists.
