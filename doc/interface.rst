=======================
Teesta-FPF interface
=======================

This is what a user of ``teesta_fpf`` sees at its ports and registers. The
function that turns input depths into output depths and classes is in the
block plan (Teesta-FPF block plan, section Function). A testbench built from
these two documents and the reference model needs nothing else.

Ports
=====

=================== ===== ===== ==================================================
Port                Dir   Bits  Use
=================== ===== ===== ==================================================
``clk``             in    1     core clock, 740.7 ps
``rst_n``           in    1     core reset, active low
``s_axis_tdata``    in    64    four depth samples, sample k in bits 16k+15:16k
``s_axis_tvalid``   in    1     input beat valid
``s_axis_tready``   out   1     input beat accepted when high with tvalid
``s_axis_tuser``    in    1     start of frame
``s_axis_tlast``    in    1     end of line
``m_axis_tdata``    out   64    four corrected samples, same order
``m_axis_tvalid``   out   1     output beat valid
``m_axis_tready``   in    1     sink ready
``m_axis_tuser``    out   9     bit 0 start of frame, bits 2k+2:2k+1 class of sample k
``m_axis_tlast``    out   1     last beat of a line
``hclk``            in    1     fabric clock, 2.5 ns, asynchronous to ``clk``;
                                its period must be more than 1.5 and at most
                                32 ``clk`` periods
``hresetn``         in    1     fabric reset, active low
``ahb_hsel``        in    1     AHB-Lite slave select
``ahb_haddr``       in    12    byte address
``ahb_htrans``      in    2     transfer type
``ahb_hwrite``      in    1     write
``ahb_hsize``       in    3     transfer size, only 2 (word) is accepted
``ahb_hwdata``      in    32    write data
``ahb_hready``      in    1     bus ready
``ahb_hreadyout``   out   1     slave ready
``ahb_hresp``       out   1     slave response, 1 is ERROR
``ahb_hrdata``      out   32    read data
``scan_en``         in    1     scan shift enable, 0 in functional operation
``scan_in``         in    17    scan chain inputs, chains 0 to 15 on clk, 16 on hclk
``scan_out``        out   17    scan chain outputs
=================== ===== ===== ==================================================

Sample 0 of a beat is the leftmost pixel. Both streams follow AXI4-Stream: a
beat moves in a cycle in which valid and ready are both high, and valid, once
high, stays high with stable payload until the beat moves.

Depth stream in
===============

A frame starts with a beat whose ``s_axis_tuser`` is 1. Each line is
``WIDTH`` / 4 beats, and ``s_axis_tlast`` marks its last beat. A frame has
``HEIGHT`` lines. ``WIDTH`` and ``HEIGHT`` come from the configuration snapshot
that the core takes before it accepts the start-of-frame beat.

``s_axis_tready`` comes from a register and never depends on an input in
the same cycle. Behind it, a one-beat input buffer holds each accepted beat
for at least one cycle before the input stage takes it. The block raises
``s_axis_tready`` only when the input stage can take a beat in the next
cycle, so that beats do not wait in the buffer longer than they must.
``s_axis_tready`` is low in these cases:

- while the core is in reset, and until every unit has left reset,
- in the first two cycles in which a beat is offered after the front end
  was idle (the input stage wakes up and the beat is taken in the third). The
  front end is idle once, for four cycles in a row, ``s_axis_tvalid`` has been
  low, the input buffer empty, no grid word waiting and the input stage idle
  (no frame, drain, snapshot or credit outstanding). Before that, and while a
  grid word is being stored, ``s_axis_tready`` may be high with no beat
  offered, and a beat offered then is taken in its first cycle,
- while the input stage cannot take a beat: between beats of a burst (one
  beat every 4 / ``LANES`` cycles, which at three lanes leaves one cycle in
  four), while the output FIFO
  has no room for a beat and for every pixel already in flight, and while a
  short line is padded. During the drain of the last row the port takes
  beats: a start of frame waits in the buffer for the drain to end, and
  other beats are dropped as a long frame. Beats that the block drops are
  taken at up to one a cycle,
- behind a beat with ``s_axis_tuser`` or ``s_axis_tlast`` that is still in
  the buffer, and while a start-of-frame beat waits there for the previous
  frame to finish and for the configuration snapshot.

The source may insert gaps anywhere. Beats are never reordered, and never
lost but by a core reset (section Resets).

Framing errors
--------------

Errors never change the output geometry. Every frame produces exactly
``WIDTH`` x ``HEIGHT`` output samples.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Case
     - Handling
     - Reported
   * - short line
     - ``s_axis_tlast`` before ``WIDTH`` samples: the rest of the line is
       filled with depth 0
     - STATUS.SHORT_LINE, short-line count
   * - long line
     - ``WIDTH`` samples without ``s_axis_tlast``: beats are dropped up to and
       including the next one with ``s_axis_tlast``
     - STATUS.LONG_LINE, long-line count
   * - short frame
     - start of frame before ``HEIGHT`` lines: the open line and the missing
       lines are filled with depth 0, then the new frame starts
     - STATUS.SHORT_FRAME, short-frame count
   * - long frame
     - a beat without start of frame after the last line, or before any
       frame: dropped
     - STATUS.LONG_FRAME, long-frame count (once per frame)

A short or long line is counted once per line. A start-of-frame beat always
starts a new frame, wherever it arrives. When it arrives in the middle of a
line, the open line is filled and counted as part of the short frame only, not
as a short line. When the last line of a frame is long, the dropped beats up to
its ``s_axis_tlast`` belong to that line, and only later beats count as a long
frame. Beats before the first frame count as one long frame, and so do the
extra beats after each frame, until the next start of frame. A core reset
ends such a run, so extra beats after it count as a new long frame.

Depth stream out
================

Output beats come in raster order, four samples each. ``m_axis_tuser`` bit 0 is
1 on the first beat of a frame, ``m_axis_tlast`` is 1 on the last beat of each
line, and bits 2k+2:2k+1 give the class of sample k (0 kept, 1 snapped, 2
invalidated, 3 not classified).

An invalidated sample carries depth 0, except in flag-only mode. When the
frame's snapshot holds MIN_SUPPORT 15, no pixel is snapped, and a flagged
pixel leaves with its input depth and class 2, so that the SoC can take the
flags and repair the depths itself. Every other class is the same at every
MIN_SUPPORT value.

Line y is sent while line y+1 arrives. The last line is sent after the frame's
last input beat, at up to one beat a cycle. Backpressure is absorbed by a
FIFO of 28 beats, and the input is held back so that the FIFO never overflows.

Latency
-------

The latency of an interior pixel (x, y) runs from the cycle in which the input
beat holding pixel (x+1, y+1) is accepted to the cycle in which the output beat
holding (x, y) moves. Cycles strictly between these two in which
``s_axis_tvalid`` or ``m_axis_tready`` is low are stalls of the outside and are
subtracted, and so are the cycles in which the port accepts a beat that the
block drops (a long line's extra beats, or a long frame), because the source
sends them instead of the next useful beat. What remains is at most 32 cycles
for every interior pixel. Border pixels, and pixels whose window holds a
padded sample, have no bound.

Register port
=============

The register port is an AHB-Lite slave on ``hclk``. Only word transfers are
accepted. A transfer of another size ends with a two-cycle ERROR response and
has no effect, at any address, word-aligned or not. Addresses that are not in the table read 0 and ignore writes,
with an OKAY response. Every transfer but a grid write completes with no wait
state. A read returns the value that a write in the cycle before has stored.

Registers
---------

======= ============== ====== ============================================= ===========
Address Name           Access Fields                                        Reset
======= ============== ====== ============================================= ===========
0x000   ID             R      32-bit identifier                             0x54465046
0x004   FRAME_SIZE     RW     WIDTH in 10:0, HEIGHT in 25:16                640, 480
0x008   COS2           RW     cos^2 of the grazing limit, Q0.16, in 15:0    1976
0x00C   TAU            RW     residual threshold, squared point units, 15:0 64
0x010   MIN_SUPPORT    RW     cluster support in 3:0; 15 selects flag only  2
0x014   STATUS         RW1C   0 SHORT_LINE, 1 LONG_LINE, 2 SHORT_FRAME,     0
                              3 LONG_FRAME (sticky); 8 FRAME_ACTIVE
                              read only
0x018   LINE_ERRORS    R, W   short lines in 15:0, long lines in 31:16;     0
                              a write clears both
0x01C   FRAME_ERRORS   R, W   short frames in 15:0, long frames in 31:16;   0
                              a write clears both
0x020   FRAME_COUNT    R, W   frames started, 15:0, wraps; a write clears   0
0x024   REVISION       R      major in 15:8, minor in 7:0                   0x00000107
0x030   GRID_INDEX     RW     gx in 5:0, gy in 12:8                         0
0x034   GRID_XY        RW     rx in 15:0, ry in 31:16                       0
0x038   GRID_Z         RW     rz in 15:0; a write loads the grid            0
======= ============== ====== ============================================= ===========

Unused bits read 0. Addresses that are not word-aligned count as not in the
table. A write to FRAME_SIZE is clamped as it is stored: the
fields are taken at their widths (11 and 10 bits), then WIDTH is rounded down
to a multiple of 4 and limited to 8 to 1024, and HEIGHT is limited to 3 to 768. Reads return the stored value. The counters saturate at 65535, except
FRAME_COUNT, which wraps. STATUS.FRAME_ACTIVE is 1 from the cycle in which the
input stage takes a start-of-frame beat from the input buffer until the frame's last output beat has entered the output
FIFO. Event bits and counts reach the registers within 10 ``hclk`` cycles of
the event at the rated clocks, through a handshake. An event that arrives in the cycle of a clearing
write is counted after the clear.

Grid load
---------

A grid point is written by writing GRID_INDEX (once for a run of points),
GRID_XY, then GRID_Z. The write to GRID_Z sends the ray (rx, ry, rz) for point
(gx, gy) to the core and holds its data phase (``ahb_hreadyout`` low) until the
core has stored it. GRID_INDEX then advances to the next point in raster order
(gx from 0 to 32, then the next gy, wrapping after (32, 24) to (0, 0)). A write
to GRID_Z with gx above 32 or gy above 24, or while the core is in reset, ends
with ERROR. A GRID_Z write that ends with ERROR changes no register and does
not advance GRID_INDEX.

A grid write during a frame is stored in a cycle in which the ray interpolator
does not read that bank. Pixels of the frame in progress near that grid point
use the old ray up to a point in raster order and the new ray after it. A frame
whose start-of-frame beat is accepted after the write has completed uses the
new ray.

Configuration snapshot
----------------------

Once a start-of-frame beat has been accepted into the input buffer and the
previous frame has drained, the core takes a snapshot of FRAME_SIZE, COS2,
TAU and MIN_SUPPORT through a handshake, and only then lets the beat into the
input stage. All four are taken in one ``hclk`` cycle, so a frame never sees
half of a register update.

A write that completes before the start-of-frame beat is accepted is always
in that frame's snapshot. For a write that completes later, until the frame
has been counted, the order is free. The frame is counted (``FRAME_COUNT``
and the frame-start event) when the input stage takes the beat, which is
after the snapshot has been taken. A write that completes after a read has
returned the new ``FRAME_COUNT`` is never in that frame's snapshot. It is in
the snapshot of every frame whose start-of-frame beat is accepted after the
write completes. For a start of frame accepted before it, the order is free
until that frame is counted. Software that prepares the next frame's registers
therefore waits for ``FRAME_COUNT`` to change first. Note that the wait can
be long: a start of frame that cuts a frame short waits in the buffer while
the missing lines are padded.

Resets
======

Each reset is asynchronous at its pin and synchronised in both clock domains,
assertion and release alike, so a running domain sees a reset change only at
its own clock edge. A reset takes hold at the second edge of a domain's clock
after the pin falls, and is released at the second edge after the pin rises.
The minimum length of each reset is given in both clocks
below. A shorter pulse may be partly seen and is not allowed.

======== ====================================== =====================================
Reset    Minimum low time                       Cleared
======== ====================================== =====================================
rst_n    16 ``clk`` cycles and 4 ``hclk``       every control register of the core,
         cycles                                 the output FIFO, the frame in
                                                progress, a waiting grid word
hresetn  16 ``clk`` cycles and 4 ``hclk``       every register and counter of the
         cycles                                 register port, a waiting snapshot
                                                request
======== ====================================== =====================================

While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
``s_axis_tready`` falls at the second ``clk`` edge after ``rst_n`` falls and
stays low until the last stage of the core's reset fan-out has been
released, at the fourth edge after ``rst_n`` rises. From the fifth edge on
the port behaves as after idle: ``s_axis_tready`` rises at the fifth edge if
``s_axis_tvalid`` is high before it, and otherwise at the second edge after
``s_axis_tvalid`` rises, so a beat offered before the fifth edge is taken at
the sixth. Beats in the input buffer and in the output FIFO are discarded. A
start-of-frame beat that was accepted but still waited in the buffer is lost
with them, so the rest of its frame is dropped as a long frame until the
source sends a new start of frame. This is the same as for a start of frame
accepted just before the reset in 1.0. ``hresetn`` alone leaves a beat in the
input buffer where it is, and a start-of-frame beat held there waits for the
snapshot that the core asks for again.

While the register port is in reset, ``ahb_hreadyout`` is 1 and ``ahb_hresp``
is 0, and transfers are ignored. A read whose address phase ends on the edge
at which ``hresetn`` takes hold returns the value from before the reset, and a
write then has no effect. The register port leaves reset on the second ``hclk``
rising edge after ``hresetn`` rises. A transfer whose address phase ends on
that edge or earlier has no effect, and a read returns 0. Transfers from the
third edge on are served.

rst_n alone keeps the registers and the grid. A grid write that is waiting for
the core ends with ERROR, and the next frame starts from an empty pipeline. When
the reset arrives after the core has stored the word but before the
acknowledge has crossed back, the point holds the new ray, so after an ERROR
the grid point holds either ray and software writes it again.

hresetn alone returns the registers to their reset values. A frame in progress
finishes with its snapshot. A snapshot whose registers were copied before the
reset reached the register port completes with those values. A snapshot that
is still under way when the reset arrives is cancelled, the start-of-frame beat stays held, and the core asks again once
the register port has left reset, so the frame starts with the reset values. A
grid word under way is discarded.

Events that occur while either reset is applied are not counted, and a count
that has not reached the registers when a reset takes hold is added whole or
lost.

Changes at release 1.1
======================

Release 1.1 registers the depth input port. A user of 1.0 sees these
differences, and nothing else changes at the ports or registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0
     - 1.1
   * - ``s_axis_tready``
     - AND of registered terms and ``s_axis_tuser`` in the same cycle; the
       timing models carry an arc from ``s_axis_tuser`` to ``s_axis_tready``
     - a register, ANDed only with the core reset synchroniser's output; no
       arc from any input port to any output port
   * - where an accepted beat goes
     - straight into the input stage
     - into a one-beat input buffer, which the input stage reads one or more
       cycles later
   * - a start of frame that must wait for the previous frame or the snapshot
     - ``s_axis_tready`` low while the beat is at the port; once it is
       accepted, the snapshot has been taken
     - the beat is accepted into the buffer and waits there, and the next
       beat waits at the port; a write after the acceptance may still be in
       the snapshot, until ``FRAME_COUNT`` counts the frame
   * - after a beat with ``s_axis_tlast`` or ``s_axis_tuser``
     - ``s_axis_tready`` low for one cycle
     - ``s_axis_tready`` low until that beat has left the buffer and the
       input stage can take the next
   * - first beat after idle
     - ``s_axis_tready`` rises in the second cycle of ``s_axis_tvalid``
     - ``s_axis_tready`` rises in the third cycle of ``s_axis_tvalid``
   * - latency of an interior pixel, less stalls
     - 26 cycles at one lane in a burst
     - counted from the acceptance into the buffer, up to 31 cycles at one
       lane; the bound of 32 holds
   * - ``rst_n`` with beats in the buffer
     - (no buffer)
     - the beats are discarded; ``s_axis_tready`` falls at the second ``clk``
       edge after ``rst_n`` falls, as in 1.0
   * - ``hresetn`` alone with beats in the buffer
     - (no buffer)
     - the beats stay; a held start of frame waits for the repeated snapshot

Changes at release 1.5
======================

Release 1.5 is a metal-only change of release 1.4 and adds two items. A user
of 1.4 sees these differences, and nothing else changes at the ports or
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.4
     - 1.5
   * - MIN_SUPPORT 15 in the frame's snapshot
     - no cluster has support (as at 9 to 14), so every flagged pixel leaves
       with depth 0 and class 2
     - flag only: a flagged pixel leaves with its input depth and class 2
   * - MIN_SUPPORT 0 to 14
     - as specified
     - unchanged
   * - read of 0x024 (REVISION)
     - 0
     - 0x00000105 (major 1, minor 5)
   * - write of 0x024
     - no effect, OKAY
     - no effect, OKAY

MIN_SUPPORT keeps its four bits, so any write whose bits 3:0 are all ones
selects flag only. A write of 0xFFFF_FFFF, which 1.4 took as "no cluster
ever has support", now turns the repair off. Software that used such a value
to invalidate every flagged pixel must write 9 instead.

REVISION is a constant. It follows the rules of every other register: a
transfer other than a word ends with ERROR, an address that is not word
aligned reads 0, and a write has no effect.

Changes at release 1.6
======================

Release 1.6 is a derivative of 1.5 for a second SoC, laid out anew on a
portrait outline at 1.35 GHz. REVISION reads 0x00000106 (major 1, minor 6)
where 1.5 reads 0x00000105. Every other register, port and timing figure of
this document is that of 1.5. The outline, the pin sides and places and the
clock arrival are new, so 1.6 is a hard block of its own and not a drop-in
for 1.0 to 1.5 (Integration notes, section Release 1.6).

Changes at release 1.7
======================

Release 1.7 corrects two faults of 1.6 and is laid out anew on the outline and
pins of 1.6, so it takes the place of 1.6 in the second SoC. A user of 1.6
sees these differences, and nothing else changes at the ports or registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.6
     - 1.7
   * - a start of frame that cuts a frame short right after a whole line
     - the last output beat of the line before it moves up to 33 cycles,
       less stalls, after the beat that completes its interior pixels'
       windows
     - at most 32 cycles, as for every interior pixel
   * - ``rst_n`` alone while an event count is on its way to the register
     - the register port can add a count of zero in place of the count that
       the core sent, or part of it
     - the count is added whole or not at all
   * - read of 0x024 (REVISION)
     - 0x00000106
     - 0x00000107 (major 1, minor 7)

