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
