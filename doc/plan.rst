=====================
Teesta-FPF block plan
=====================

Teesta-FPF finds flying pixels in an iToF depth frame and repairs them. It sits
behind the depth engine and takes each frame as a burst of 64-bit stream beats.
Every pixel is back-projected through its calibrated ray, a plane is fitted to
each 3x3 neighbourhood, and a pixel whose neighbourhood is not planar, or is
seen at a grazing angle, is flagged. A flagged pixel snaps to the nearer of two
depth clusters among its neighbours, or is invalidated.

The block is one flat level, ``teesta_fpf``, on ASAP7 at 1.35 GHz with 16
``fakeram_256x64`` macros. What is seen at the ports and registers is in the
interface specification (Teesta-FPF interface). This document gives the
function bit-exactly, the pipeline, the memories, the clocks and resets, and the
floorplan, clock and power plans. The reference model under ``model/``
implements the function section and is the golden source for the testbench.

The RTL is frozen at commit f09866f. A later change to it cites the sign-off
report, the review row or the failing test that calls for it.

Release 1.1 adds a beat register at the depth input port by a functional
ECO on the 1.0 layout (section Input buffer (release 1.1)). The 1.0 RTL and
scripts stay as they are, and the change is a patch under ``eco/``.
Release 1.2 lays the 1.1 netlist out anew for lower power (section Power
recovery (release 1.2)), with its script changes in ``recovery/``.
Release 1.3 gates the classifier's threshold table (section Power closure
(release 1.3)). Release 1.4 is a 1.45 GHz grade of 1.3 on the same outline
and pins, with spare cells (section Speed grade (release 1.4)), and its
changes are in ``grade/``.

Function
========

Frame geometry
--------------

A frame is ``WIDTH`` x ``HEIGHT`` pixels, with ``WIDTH`` a multiple of 4 from 8
to 1024 and ``HEIGHT`` from 3 to 768, both taken from the configuration
snapshot at the start of the frame. Pixel (x, y) has column x and row y, both
counted from 0 at the top left. Depths are unsigned 16-bit values, and depth 0
means no return.

A pixel is interior when 1 <= x <= WIDTH-2 and 1 <= y <= HEIGHT-2. Every other
pixel is a border pixel. Border pixels leave unchanged with class 3.

Each output sample carries a 2-bit class:

===== ============== ==========================================
Class Name           Output depth
===== ============== ==========================================
0     kept           input depth
1     snapped        mean of the chosen cluster
2     invalidated    0, or the input depth in flag-only mode
3     not classified input depth (border, or centre depth 0)
===== ============== ==========================================

Rays
----

The calibration grid holds 33 x 25 rays, one for every 32nd column and row
(grid point (gx, gy) belongs to pixel (32 gx, 32 gy)). A ray has three signed
16-bit components (rx, ry, rz) in Q1.14, so 16384 stands for 1.0. Rays are
meant to be unit vectors, so that the depth is the range along the ray. Any
16-bit value is accepted and processed by the same rules, so a ray with a
negative rz gives points behind the camera.

The ray of pixel (x, y) is interpolated bilinearly from the four grid points
around it. With ``gx = x >> 5``, ``fx = x & 31``, ``gy = y >> 5`` and
``fy = y & 31``, and G[gy][gx] one component of a grid ray, each component is::

    left  = G[gy][gx]   * (32 - fy) + G[gy+1][gx]   * fy
    right = G[gy][gx+1] * (32 - fy) + G[gy+1][gx+1] * fy
    r     = (left * (32 - fx) + right * fx + 512) >> 10

All shifts in this document are arithmetic (floor) shifts. The result always
fits in 16 signed bits. Column 1023 uses grid column 32 and row 767 uses grid
row 24, so the grid covers the largest frame exactly.

Back-projection
---------------

The point of a pixel with depth d and ray r is::

    P = sat16((d * r + 16384) >> 15)        for each of X, Y, Z

where ``sat16`` clamps to [-32768, 32767]. One unit of P is two units of depth,
which keeps a 16-bit depth along a unit ray inside 16 signed bits. A pixel with
depth 0 has no point, and its P is not used.

Window
------

The window of pixel (x, y) holds the nine pixels (x+i, y+j) for i, j in
{-1, 0, 1}. The centre c is (x, y). A window point is valid when its depth is
not 0. N is the number of valid points, the centre included, so 1 <= N <= 9 for
a centre with depth above 0.

An interior pixel with centre depth 0 leaves with depth 0 and class 3. For every
other interior pixel the planarity test below decides whether it is flagged.

Covariance
----------

For each valid neighbour k (the eight points other than the centre) the offset
from the centre is::

    o_k = P_k - P_c                         for each of X, Y, Z

An offset that does not fit in 12 signed bits ([-2048, 2047]) in any component
sets the overflow flag, and the pixel is flagged whatever its plane. The
covariance below is then computed from the low 12 bits of each offset, and its
value no longer matters.

Invalid neighbours contribute nothing. With the sums taken over the valid
neighbours::

    s_i  = sum o_k,i                                  i in {x, y, z}
    S_ij = sum o_k,i * o_k,j                          i <= j
    C_ij = N * S_ij - s_i * s_j

C is N^2 times the covariance matrix of the valid points. Each S_ij fits in 27
signed bits and each C_ij in 31.

Plane fit
---------

C is brought to 16 bits with one shared exponent. e1 is the smallest value from
0 to 16 for which every ``C_ij >> e1`` lies in [-32768, 32767], and
``c_ij = C_ij >> e1``. The adjugate of the symmetric matrix c is::

    A_xx = c_yy * c_zz - c_yz * c_yz
    A_yy = c_xx * c_zz - c_xz * c_xz
    A_zz = c_xx * c_yy - c_xy * c_xy
    A_xy = c_xz * c_yz - c_xy * c_zz
    A_xz = c_xy * c_yz - c_xz * c_yy
    A_yz = c_xy * c_xz - c_xx * c_yz

Each A fits in 33 signed bits. The products are full 16 x 16 and
the differences are 33 bits wide. A is brought to 16 bits in the same way: e2 is
the smallest value from 0 to 17 for which every ``A_ij >> e2`` lies in
[-32768, 32767], and ``a_ij = A_ij >> e2``. Then::

    D = c_xx * a_xx + c_xy * a_xy + c_xz * a_xz       (det(c) / 2^e2)
    T = a_xx + a_yy + a_zz                            (trace of the adjugate)

The normal is the column of a with the largest diagonal element. With k the
first of x, y, z for which a_kk is largest, n = (a_xk, a_yk, a_zk). When a_kk
is 0 or below, the points are collinear or fewer than three and the normal is
degenerate.

Classification
--------------

The residual test compares the smallest eigenvalue of the covariance,
estimated as det / trace(adj), with the threshold ``TAU``. Because C carries a
factor N^2, the threshold is scaled by N^2 from a nine-entry table that the
core fills from ``TAU`` at each frame start. The pixel fails the residual test
when::

    (D << e1) > TAU * N^2 * T

in exact integer arithmetic. ``TAU`` is therefore in squared point units.

The grazing test uses the centre point P = P_c instead of its ray. With unit
rays the two have the same direction for any depth above 0, so no ray needs to
be stored::

    dot = n_x * P_x + n_y * P_y + n_z * P_z
    nn  = n_x^2 + n_y^2 + n_z^2
    pp  = P_x^2 + P_y^2 + P_z^2

Each of ``abs(dot)``, ``nn`` and ``pp`` is reduced to 16 unsigned bits by its
own right shift: for a value v, ``sv = max(0, bitlength(v) - 16)`` and
``vm = v >> sv``. Then::

    lhs = dm * dm                       scale 2^(2 sd)
    t   = (COS2 * pm) >> 16
    rhs = t * nm                        scale 2^(sn + sp)

The pixel fails the grazing test when ``lhs * 2^(2 sd) < rhs * 2^(sn + sp)``,
evaluated exactly by shifting the side with the smaller scale left by the
difference. ``COS2`` is cos^2 of the largest allowed angle between the ray and
the normal, in Q0.16. For a limit of 10 degrees between the ray and the plane,
the angle to the normal is 80 degrees and ``COS2`` is
round(65536 x cos^2 80) = 1976.

A pixel is flagged when any of these holds:

- N is below 3,
- an offset overflowed 12 bits,
- the normal is degenerate,
- the grazing test fails,
- the residual test fails.

A pixel that is not flagged leaves with its depth and class 0.

Cluster and snap
----------------

A flagged pixel is repaired from its valid neighbours (the eight points other
than the centre with depth above 0). With lo and hi the smallest and largest of
their depths and ``mid = (lo + hi) >> 1``, the foreground cluster holds the
depths at or below mid and the background cluster those above it. Each cluster
has a count n (0 to 8) and a sum s (up to 19 bits). Its mean uses a reciprocal
table, R[1] = 65536 and R[n] = floor(65536 / n) for n from 2 to 8::

    mean = (s * R[n] + 32768) >> 16

A cluster has support when its count is at least ``max(1, MIN_SUPPORT)``. With
the centre depth d_c, the distance to a cluster is ``abs(d_c - mean)``. The
pixel snaps to the mean of the nearer supported cluster (the foreground on a
tie) and leaves with class 1. When neither cluster has support the pixel leaves
with depth 0 and class 2.

MIN_SUPPORT 15 selects flag-only mode (release 1.5). No cluster can have 15
points, so no pixel is snapped, and a flagged pixel leaves with its own input
depth and class 2. The SoC then reads the flags from the class bits and
repairs the depths itself.

Example: neighbours 1500, 1502, 1498, 8500, 8510, 8490, 0, 0 and a centre of
5000. lo = 1498, hi = 8510, mid = 5004. The foreground has three points with
mean 1500 and the background three with mean 8500. The distances are 3500 and
3500, so the pixel snaps to the foreground at 1500.

Size and lane count
===================

``LANES`` sets how many neighbouring pixels of one row are processed in a
cycle. It may be 1, 2 or 3, and the RTL elaborates at each value. The first
synthesis of the full RTL at two lanes gave 141,730 cells, of which each lane
took about 56,900. That is above the 110,000 cells that sign-off fits in one
level on this machine. One lane gave 79,139 cells, 1% under the planned
80,000, so the block is built with one lane. The figures are in the run
record of the first synthesis (First synthesis and the number of lanes).

A lane is large because its arithmetic is about 90 multiplier-sized
operations (48 squares in the covariance, 15 products in the plane fit and
about 13 in the classifier), and because each 16 x 16 product has to be split
over two stages at 740.7 ps on the slow corner. The same lane at a 2 ns clock
is 40,000 cells.

At one lane a 640 x 480 frame takes 307,868 cycles from the first accepted
beat to the last output beat (the workload run of the testbench), against
the specification's goal of 310,000 cycles times lanes.

Memories
========

========================= ====================================================
Macros                    Organisation
========================= ====================================================
12 x ``fakeram_256x64``   three rows of points: row set y mod 3, bank x mod 4,
                          address x div 4, word X, Y, Z and depth
4 x ``fakeram_256x64``    ray grid: bank 2 (gy mod 2) + (gx mod 2), address
                          (gy div 2) x 17 + (gx div 2), word rz, ry, rx
========================= ====================================================

Each macro sits in ``fpf_sram_256x64`` with its own clock gate, opened only in
cycles with an access. The kit's Liberty charges 1.345 pJ for every clock
edge, enabled or not, which is 3.6 mW a macro at 1.35 GHz. Every macro input
comes from a register, and every read is captured in a register next to the
macro's pins, because the macro has a typical view only and is derated by
10%. The kit's simulation model ORs a write into the old word, so the
testbench uses its own model with true writes.

Pipeline and latency
====================

The core handles one group of ``LANES`` neighbouring pixels of a row per
cycle. The input stage takes 64-bit beats into a small sample buffer and
launches a group from it into back-projection. The back-projected group is
the newest column of the 3x3 window, the two rows above it come from the line
buffer, and every lane gets its own window from the same registers. Lane
results are packed four to a beat again and leave through the output FIFO.

A group never straddles a row, so the last group of a row is partial when
``WIDTH`` is not a multiple of ``LANES`` (only possible with three lanes). A
lane works on the pixel one column to the left of its newest column, because
the window needs column x+1 before pixel x can be classified. Lane l of the
group that starts at column c therefore has its centre at column c-1+l. In
the first group of a row, lane 0 finishes the last pixel of the previous row,
which is a border pixel and needs only its own depth. With three lanes and a
partial last group the lanes already reach the last column, and lane 0 of the
next row's first group stays idle.

Each frame is run as ``HEIGHT`` + 1 rows of groups. The extra row has no
input and no point; it moves the last image row through the window as the
middle row, so that the last row drains through the lanes like any other
(all its pixels are border pixels). When the last group of a row reaches the
last column, one more group with only lane 0 valid finishes the frame's last
pixel.

============================== ====== ================================================
Stage                          Cycles Where
============================== ====== ================================================
input (beat to launched group) 1      sample buffer register to back-projection
back-projection                3      its output register is the newest column
line buffer and window         0      window registers ready when the point is
lane                           16     covariance 5, plane fit 5, classifier 6
output                         2      pack register, then the FIFO head
============================== ====== ================================================

The stages add up to 22 cycles, three fewer than first planned, because the
lane fits in 16 cycles. An output beat can leave only when its fourth
pixel is done, and that pixel needs the first column of the next input beat,
which comes 4 / ``LANES`` cycles later in a burst. The bound on a pixel is
counted from the beat that holds pixel (x+1, y+1), so the worst pixel is the
first of an output beat.

======= ================ ============== ========
LANES   wait for the     latency        margin
        next beat        (cycles)       to 32
======= ================ ============== ========
1       4                26             6
2       2                24             8
3       1 or 2           24             8
======= ================ ============== ========

For example, at one lane the beat holding pixels 8 to 11 of row 5 is accepted
in cycle 0, and pixel 8 of row 4 is the first pixel of its output beat. Pixel
11 of row 4 needs pixel 12 of row 5, which arrives with the next beat in
cycle 4. That group is launched in cycle 5 and leaves back-projection in
cycle 8. The lane classifies pixel 11 of row 4 from cycle 8 to 24, the pack
register completes the beat of pixels 8 to 11 at the end of cycle 24, and the
beat moves from the FIFO head in cycle 26. A stage added for timing comes out
of the margin.

The testbench measures the same figures on the frozen RTL. In the sign-off
run at commit 8ba4fbc (RTL frozen at f09866f, one lane) the workload run
gave 26 cycles. The worst over all runs was 28, within the bound of 32, in
the runs with long sink stalls, where a beat accepted just after the stall
waits behind every credit's beat (see Output FIFO and credits). That run is
recorded in RTL freeze and a passing sign-off, section Sign-off. The workload
run of the same RTL at two and three lanes gave 24 cycles.

A frame takes ``WIDTH`` x (``HEIGHT`` + 1) / ``LANES`` cycles plus the pipeline,
because the drain row runs through the lanes at ``LANES`` pixels a cycle. The
testbench's workload run (640 x 480, source always valid, sink always ready)
gives these frame times.

======= ================
LANES   cycles per frame
======= ================
1       307,868
2       153,948
3       102,962
======= ================

Input stage
===========

The sample buffer holds ``LANES`` + 3 samples for the ready decision, which
is the least that lets a beat in while a group leaves at three lanes. It is
built ``LANES`` larger. ``s_axis_tready`` for the next cycle is decided one
cycle ahead on the assumption that the next group leaves, and the spare
entries take the beat when a missing ray holds the group back.

In 1.0 ``s_axis_tready`` was the AND of registered terms (the credits and
buffer room, the front-end gate enable, both reset stages) and of one port
term. A start-of-frame beat is only taken after the snapshot, and the core
cannot know that the beat at the port is one before it has seen it, so
``s_axis_tuser`` gated ``s_axis_tready`` directly. That was the one path from
an input port to an output port, with 148 ps between the two port budgets.
From 1.1 the same condition applies to the beat held in the input buffer
(section Input buffer (release 1.1)), and ``s_axis_tready`` is a register.

The snapshot is requested once a start-of-frame beat waits at the port, the
input stage is idle and the previous frame's last beat is in the FIFO. A
start of frame that arrives while lines are missing is a short frame: the
input stage pads the open line and the missing lines with depth 0, drains the
frame and then requests the snapshot. Padding starts in the first cycle in
which the start of frame is held at the head of the input buffer, and the
first padding beat enters the sample buffer in that cycle, as a data beat
there would have. The previous row's last output beat then keeps the latency
of a whole frame (31 cycles at one lane). Beats after a long line are dropped up
to and including the next one with ``s_axis_tlast``. Beats after the last line,
or before any frame, are dropped as a long frame, counted once per frame.

Padding, the drain row and port beats all enter the sample buffer as beats of
four samples, and each beat of rows 1 to ``HEIGHT`` takes one credit (row 0
produces no output).

Input buffer (release 1.1)
==========================

Release 1.1 puts a beat register between the depth input port and the
input stage, so that the block presents registered stream ports to the depth
engine. In 1.0 ``s_axis_tready`` depended on ``s_axis_tuser`` in the same
cycle, so the timing models carried a combinational arc from ``s_axis_tuser``
to ``s_axis_tready`` that spent both stream budgets, and every stream input
ran through the whole acceptance decision (11 to 13 cells) into the input
stage's registers. The change is a functional ECO on the 1.0 layout. The
frozen RTL stays as it is, and the change is a patch that make applies to a
copy (section ECO of release 1.1 below).

Structure
---------

``fpf_input_buffer`` sits in the top on the front-end clock. It holds one
entry of 66 bits (``tdata``, ``tuser``, ``tlast``), its valid bit and one
ready register.

==================== =========================================================
Signal               Meaning
==================== =========================================================
``ready``            register, ``s_axis_tready`` for the next cycle
``s_axis_tready``    ``ready`` AND NOT the core reset synchroniser's output
push                 ``s_axis_tvalid`` AND ``s_axis_tready``: the port beat is
                     written into the entry
head                 the entry, valid after a push until it is taken
take                 the input stage accepts the head, with the 1.0 condition
                     (reset stages, front-end enable, input ready, and a
                     start of frame only after the snapshot) applied to the
                     head instead of the port
``port_ready_early`` the input stage's one-cycle look-ahead: the next value
                     of the register that gated ``s_axis_tready`` in 1.0
==================== =========================================================

``ready`` is set at an edge when all of these hold:

- the input stage's reset leaf and the core reset synchroniser's output are
  low, and the front-end gate will pass the next edge;
- ``port_ready_early`` is high, so the input stage takes a beat at the next
  edge if it has one;
- the entry will be empty after the edge, or it will hold a beat that is
  neither a start of frame nor an end of line.

Under these rules the entry's beat always leaves at the edge at which the next
beat arrives, so one entry is enough. The usual skid buffer has two entries
because its ready is decided from the free room alone, a cycle ahead, and
must leave room for a beat that arrives while the head is held. Here ready
also holds the input stage's exact look-ahead. The take condition is the
look-ahead plus the reset stages, the front-end enable and, for a start of
frame, the snapshot. The first two are in ``ready`` too, and a head with
``s_axis_tuser`` lets no beat in behind it. A second entry would never be
written, so it is left out.

The rule also keeps a beat in the register for as short a time as the input
stage's look-ahead allows, because latency is counted from the cycle in which
the port accepts the beat. Behind a start of frame or an end of line the
input stage pauses for at least one cycle (for a snapshot, a padded short
line or the line change), so the next beat waits at the port as in 1.0. A
register that took every beat it had room for would hold beats through
those pauses and through the gaps between takes at one lane, and the
patched RTL reached 38 cycles of latency that way in the register test with
short lines. With the entry at the level of 1 the register can take one beat
a cycle and give one a cycle, so it never limits the rate below the input
stage's.

The input stage reads only the head, and the head is a register. The port
inputs reach only the entry, its valid bit, ``ready`` and the front-end
enable, through a few cells each. ``s_axis_tready`` comes from
``ready`` through one AND gate with the synchroniser output, and no input
port is in its fan-in. The start-of-frame condition that made the 1.0 arc now
acts on the head: a start-of-frame beat that meets a pending snapshot waits
in the register, and the next beat waits at the port.

Accepting a start of frame no longer means that the snapshot has been taken.
The snapshot is taken once the beat reaches the head of the buffer and the
previous frame has drained, so a register write that completes after the
beat is accepted may still fall into that frame's snapshot. Software that
prepares the next frame's registers waits until ``FRAME_COUNT`` has counted
the frame (the interface specification, section Configuration snapshot).

Clocking and idle
-----------------

The buffer is behind the front-end gate, with the input stage, so that in
idle it takes no clock. Its registers can only change when the gate passes
an edge, and the gate's enable is a register on the free-running clock whose
input is the front-end activity (now also a non-empty buffer). ``ready`` is
therefore set only together with the enable: its input includes the same
next-state term as the enable register. In idle both are low and
``s_axis_tready`` is low.

The first beat after idle waits two cycles. In the first cycle in which
``s_axis_tvalid`` is high the enable register samples it, in the second the
front-end clock runs and sets ``ready``, and the beat is written into the
buffer at the end of the third. In 1.0 it waited one cycle. Inside a frame the
input stage is busy and the gate stays open, so this only applies to the
first beat after idle.

Latency
-------

Latency is counted from the cycle in which the port accepts a beat, so every
cycle that a beat spends in the buffer is added to it. A beat spends at least
the one cycle of the buffer's register. In a burst at one lane the input
stage takes a beat every four cycles, and the next beat is let in as the head
leaves, so it waits up to three cycles more. At the start of a line the
beat is let in only once the input stage is ready, one cycle after the pause
behind the end of line. The worst pixel of section Pipeline and latency
therefore grows from 26 to 31 cycles at one lane, within the bound of 32.

======= ============ ============ ================ ==========
LANES   1.0 (cycles) buffer and   1.1 measured     margin to
                     wait         (cycles)         32
======= ============ ============ ================ ==========
1       26           up to 5      31               1
2       24           up to 3      27               5
3       24           up to 1      25               7
======= ============ ============ ================ ==========

The frame time grows by about one cycle a line. Behind an end of line the
register lets the next beat in only when the input stage is ready, so the
first beat of a line is taken one cycle later than in 1.0, where the port
took it straight into the input stage. A two-cycle look-ahead for an empty
register would save that cycle, and one cycle of the one-lane latency, but
needs the input stage's readiness two cycles ahead, which 1.0's input stage
does not compute. The workload run gives 308,364 cycles at one lane (307,868
in 1.0), within the goal of 310,000, 154,444 at two lanes and 103,457 at
three. The three-lane figure times three is 310,371, 0.1% over the goal. The
block is built with one lane and meets the goal there, and three lanes would
need that look-ahead. The latency figures are those of the 640-wide workload
run. At three lanes a width that is a multiple of 12 (1020, say) makes a
row's last beat wait for the next row's first group, and up to 27 cycles
are possible there.

Resets
------

The valid bit and ``ready`` are cleared by the input stage's reset leaf,
and the entry is a datapath register without reset.
``s_axis_tready`` falls with the synchroniser output, at the second edge
after ``rst_n`` falls, as in 1.0. A beat held in the buffer is lost at the
first edge of the input stage's reset, like a beat in the output FIFO, and
the next frame starts from an empty buffer. A start-of-frame beat lost this
way takes its frame with it, and the rest of the frame is dropped as a long
frame until the source sends a new start of frame. ``ready`` rises at the
first edge after the input leaf is released (the fifth after ``rst_n``
rises), which is when 1.0's input stage could take a beat, if the front end
is open then, and otherwise as after idle.

``hresetn`` alone does not touch the buffer. A start-of-frame beat that is
held in it waits, as it waited at the port in 1.0, for the snapshot that the
core asks for again once the register port has left reset.

Scan and layout
---------------

The new registers are scan flops like every other register on the front-end
clock, and are placed beside the depth input pins on the west edge. The 1.0
chains have 831 or 832 flops on ``clk``, and the 68 new flops are shared
among all 16, four or five each, so that the chains stay within one flop of
each other. Each run of new flops goes behind the released flop of its chain
nearest to it, so the links reach up to about 150 um across the die, well
inside the 10 ns of scan shift. The new registers take their clock from the
front-end tree next to them (section ECO of release 1.1).

ECO of release 1.1
------------------

The 1.0 layout is changed in place, one script a step under ``eco/flow``,
each saving a database. Make applies the RTL and bench patches to copies
under ``build/eco/src``, and ``make eco-layout`` runs the steps.

#. Synthesis of the patched RTL with the 1.0 synthesis script and the
   approved list. Registers keep their names.
#. The logic plan (``logic_plan.py``). An endpoint (a register's data pin, a
   clock gate's enable, an SRAM input or an output port) changes when its
   fan-in in the 1.0 layout reads a stream input, or when its fan-in in the
   new netlist reads a stream input or the input buffer. 230 endpoints
   change, of them 78 new registers and clock gates. Their fan-in cones are
   copied from the new netlist up to the registers, ports and SRAM outputs
   that bound them, whose nets are looked up in the layout by the
   registers' names. Start cells that only changed cones used are removed,
   but for the port buffers and any cell on a scan path: 874 cells.
#. Logic (``logic.tcl``): 874 cells out, 1,134 in, 151 capture pins moved to
   the new cones. Each new cell starts at the mean of the cells it connects
   to.
#. Scan (``scan.tcl``): the 68 new flops become ``SDFH`` flops and join the
   16 ``clk`` chains, four or five each behind the nearest released flop, so
   that the chains stay within one flop of each other (835 or 836).
#. Clock (``clock.tcl``): the two new flops outside the entry join the
   nearest leaf of the front-end tree. Synthesis gates the entry's 66 data
   flops in ten groups on the push enable, so ``s_axis_tvalid`` also reaches
   those gates' enables. The ten gates are sized up to ``ICGx4`` and join
   the net one level above the nearest leaf, so that each stands in for a
   leaf buffer.
#. Placement (``place.tcl``): every start cell is locked and untouchable, the
   new cells are legalised, repaired for slew and setup on placement
   estimates with 40 ps of margin, and the stream inputs again with their
   input delay raised by 220 ps. The entry flops of ``tuser`` and ``tlast``
   get a branch with three buffers of their own from the port, so that hold
   padding does not land on the path into the ready register. Every stream
   port keeps a buffer at its pin.
#. Routing (``route.tcl``): incremental global and detailed routing of the
   nets that the steps touched, fill, checks and extraction.
#. Timing (``timing.tcl``): setup and hold repair with 10 and 5 ps of margin
   and every start cell held firm, incremental routing, fill, checks and
   extraction.

The sign-off configuration of 1.1 includes the same locked limits and a
``[frozen]`` table that keeps ports, pins, pin order, outline, placement and
clock tree of the 1.0 layout, apart from the 874 removed cells and the 78 new
registers and gates. Its synthesis netlist is the 1.0 synthesis netlist with
the same plan's cones, proved equal to the new synthesis register by register.
The new synthesis alone maps the lane's arithmetic differently from the 1.0
layout, and sign-off's proof left 219 lane registers undecided against it.

Line buffer
===========

Twelve ``fakeram_256x64`` macros hold three rows of points. Row y lives in
row set y mod 3, and column x in bank x mod 4 at address x div 4. A word is
{depth, Z, Y, X}, 16 bits each, with X in the low bits. While row r is
back-projected and written into set r mod 3, the two other sets give rows r-2
(top) and r-1 (middle) of the window. ``LANES`` consecutive columns fall in
different banks, so a group reads each macro at most once.

Reads are issued one group ahead. When group g is launched, the line buffer
loads the macro inputs for the top and middle rows of group g+1. The macro
reads at the end of the next cycle, its output is captured next to the macro
one cycle later, and the capture register moves into the window registers in
the cycle before group g+1 leaves back-projection. A capture register is
loaded only after a read, so it holds its word however long the source pauses,
and the next read of that macro is captured on the same edge that takes the
word into the window.

The window registers hold ``LANES`` + 2 columns of the top and middle rows.
The bottom row is the back-projection output for the newest ``LANES``
columns and two history registers for the two columns before them. All lanes
read the same registers, so the fan-out into the lanes is register to
register.

Writes and the write queue
--------------------------

The point of a column is written into its macro from the back-projection
output, in the cycle after it appears if the macro is free. A macro does one
access a cycle and reads go first, so a write that meets a read waits in a
small queue of its macro and takes the next free cycle. Reads of the row set
being written start with the prefetch for the next row's first group, so the
last points of row r can wait while row r+1 reads row r as its middle row.

The queue depth follows from three facts that hold for any pattern of gaps:

- A macro of set r mod 3 is read only by the prefetches for rows r+1 and r+2.
  These begin at the launch of row r's last group. Points of row r that leave
  back-projection before that launch find the macro free and never wait. A
  point leaves three cycles after its launch and there is at most one launch
  a cycle, so the points that can wait come from row r's last four groups.
- Four consecutive groups of a row hold at most one column of a bank at one
  lane, at most two at two lanes and at most three at three lanes.
- The queue is empty again before row r+3 writes the same set. The last read
  of set r mod 3 is the prefetch at the second-to-last launch of row r+2, and
  row r+3's first point leaves back-projection at least five cycles later.

At two lanes the bound is one rather than two, because groups alternate
between banks 0 and 1 and banks 2 and 3, also across a row end. A bank is
therefore never read in two cycles in a row and never gets points in two
cycles in a row, so a point that waits is written in the next cycle.

======= ============= ===========================
LANES   queue depth   read of a waiting point
======= ============= ===========================
1       1             never (rows of 8 groups)
2       1             only at ``WIDTH`` 8
3       3             at ``WIDTH`` up to 36
======= ============= ===========================

A cycle model of the banks confirmed the depths and found no read before its
point exists, for every width from 8 to 68 and several larger ones, at full
rate and under random, periodic and burst gap patterns.

Forwarding
----------

A read can find its point still waiting, when rows are short. The read of row
r's column c for row r+1 is issued at least ``G`` - 1 launches after that
point's own launch, with ``G`` groups in a row. ``G`` is 3 or more, so the
point has left back-projection by the cycle of the read, and is then in the
queue or on its way into it. In the cycle after the read it is either still
queued or being written from the macro input registers, and the capture
register takes it from there instead of from the macro. With one lane a row
has at least eight groups, every write lands before its read, and the
forwarding logic is left out.

Clock gating and idle
=====================

Every root gate is an ``fpf_clock_gate`` whose enable is a register on the
free-running clock. The gate latches its enable in the low phase, so an
enable register that rises at an edge opens the gate for the next edge. Each
enable has to cover the cycle in which its unit takes new work and every
cycle until the unit's outputs are back to idle, because a register behind a
closed gate keeps whatever it holds.

=============== ================================================ ==================================================
Gate            Units                                            Enable (registered)
=============== ================================================ ==================================================
front end       input, ray interpolator, back-projection         ``s_axis_tvalid`` at the port, input busy (frame,
                                                                 snapshot, credits out, buffer, the three cycles
                                                                 after a launch, event pulses), a grid word, and
                                                                 four cycles after all of these
line buffer     line buffer and its 12 macro gates               frame in progress or start of frame allowed,
                                                                 launch pipeline, macro accesses, waiting writes
lane l          lane l                                           a valid pixel next cycle, or pixels in flight
output          output stage                                     ``FRAME_ACTIVE``, packed or waiting beats, a
                                                                 valid head, a credit or frame-done pulse
=============== ================================================ ==================================================

A lane's gate counts pixels in and out instead of relying on the lane's
latency, so its output valid is back at 0 before the gate closes. The output
gate stays open while ``m_axis_tvalid`` is high, so a beat held under a long
stall is never sent twice.

In 1.0 the first beat after idle waited one cycle. The enable register
samples ``s_axis_tvalid`` at the port, and ``s_axis_tready`` included that
enable, so ``s_axis_tready`` rose in the cycle in which the front-end clock
ran again. From 1.1 the ready register is set in that cycle, so the first
beat waits two cycles (section Input buffer (release 1.1)).
A grid word in idle opens the front end in the same way. The crossing
receivers in the register port sit on the free-running clock.

In idle (no traffic, registers programmed) every root gate is closed, the
macros see no clock, and only the reset stages, the gate enable registers, the
lane counters, ``FRAME_ACTIVE`` and the register port's clk side run.

Reset sequencing in the core
============================

``rst_n`` and ``hresetn`` each pass through their own ``fpf_reset_sync`` into
both clocks. The synchronised core reset feeds a registered fan-out of depth
2: one root register, then one leaf register per unit (input, ray
interpolator, line buffer, each lane, output, register port and the top's
own control). All leaves change in the same cycle.

While the core reset is high, every root gate is held open. The force comes
from the synchroniser output and the first two fan-out stages, so a gate is
open one cycle after the synchroniser asserts, one cycle before the leaves
assert, and stays open until the cycle after the leaves release. A gated unit
therefore sees a clock edge in every cycle in which its reset is high. This
matters for the output FIFO under a sink stall and for a unit that powers up
with its enable low.

``s_axis_tready`` is ANDed with the synchroniser output, so it falls at the
first reset stage. In 1.0 it was also ANDed with the input stage's leaf, so
that it rose only when the last stage had released. From 1.1 the ready
register is cleared by that leaf and set at the first edge after it releases. ``m_axis_tvalid`` is gated the same way with the output
stage's leaf.

================================================ ====
Event, counted in ``clk`` edges after ``rst_n``   edge
falls (release counts the same from its rise)
================================================ ====
synchroniser output changes; ``s_axis_tready``   2
and ``m_axis_tvalid`` fall at once
gate enables forced high, root stage changes     3
leaves change; gates pass this edge and later    4
units cleared (first edge with their reset)      5
================================================ ====

The core needs ``rst_n`` low for at least 2 ``clk`` cycles, so that the
synchroniser samples it at least once. One cycle of reset at every leaf
clears all control state of the input, line buffer, output and lanes, because
each unit is reset in a single edge and the gates are already open. The
``hclk`` side, the grid and snapshot handshakes, sets its own minimum in the
register port. The specification's 16 ``clk`` and 4 ``hclk`` cycles cover
both.

Output FIFO and credits
=======================

Lanes never stall, so the input stage holds beats back instead. It keeps a
count of credits, takes one for each beat of rows 1 to ``HEIGHT`` that enters
the sample buffer, and gets one back for each beat that leaves the FIFO head.
Each such beat produces exactly one output beat, and an output beat is
written only after its input beat has entered, so the FIFO holds at most as
many beats as there are credits.

The credit count is set by two limits. A full burst must not run out of
credits: a credit is held from the beat's entry until its output beat leaves,
plus two cycles for the return, about 29 cycles, which at three lanes (0.75
beats a cycle) is 22 beats. And a beat accepted just after a sink stall can
find every credit's beat ahead of it, so it leaves no sooner than one cycle
per credit later. With 32 credits that is exactly the 32-cycle bound, which
the simulation reached. We use 28 credits, which keeps the latency after a
stall at 28 cycles and leaves six credits above a burst at three lanes.

The FIFO therefore holds 28 beats: the port register, which is its head, and
27 entries behind it. A packed beat goes straight to the head when the FIFO
is empty, and a packed beat always finds room. Each entry is 74 bits: four
depths, four classes, start of frame and end of line.

The drain of the last row runs through the lanes at ``LANES`` pixels a cycle,
and its beats take credits like any other, so a sink held low during a drain
never overfills the FIFO (1024 wide with the sink low for 500 and 700 cycles
was simulated).

Clocks
======

=========== ======= ================ ===================================
Clock       Port    Period           Domain
=========== ======= ================ ===================================
``clk``     clk     740.7 ps, 10 ns  everything but the register port
                    in shift
``hclk``    hclk    2.5 ns, 10 ns    ``fpf_regs``
                    in shift
=========== ======= ================ ===================================

The two clocks are asynchronous. ``hclk``'s period must be more than 1.5 and
at most 32 ``clk`` periods. The modes are ``func`` and ``shift``, selected by
``scan_en`` (0 and 1). Control state has synchronous resets, and datapath
registers are not reset. Every crossing goes through ``fpf_sync``.

Register port crossings
=======================

The register port (``fpf_regs``) keeps every register, status bit and counter
in the ``hclk`` domain. The core never reads them directly. Three toggle
handshakes and one level synchroniser carry everything that has to cross
between ``hclk`` and ``clk``, and every one of them enters its receiving domain
through an ``fpf_sync``. A toggle handshake works the same way in all three
cases. The sender puts its data in a register that it leaves alone and then
inverts its request flop. The receiver sees the request differ from its own
acknowledge flop two or three of its cycles later, takes the data, and inverts
the acknowledge, which travels back through another ``fpf_sync``. The data
never passes through a synchroniser. It is captured under an enable or a clock
gate that follows from the synchronised request (the qualified scheme).

============ =========== ================================ ===================================== ===================
Crossing     Direction   Request, acknowledge             Data held by the sender               Captured by
============ =========== ================================ ===================================== ===================
snapshot     clk, hclk   ``snap_req_c``, ``snap_ack_h``   ``snap_hold`` (57 bits)               ``config_*``, gated
grid word    hclk to clk ``grid_req_h``, ``grid_ack_c``   GRID_INDEX, GRID_XY, ``grid_rz_send`` ``word_*``, gated
event counts clk to hclk ``event_req_c``, ``event_ack_h`` ``event_hold`` (30 bits)              ``event_recv``
frame active clk to hclk none (a level)                   none                                  STATUS.FRAME_ACTIVE
============ =========== ================================ ===================================== ===================

Configuration snapshot
----------------------

The core raises ``snap_req`` and holds it until ``snap_done``. The clk side
inverts ``snap_req_c``. When the request reaches ``hclk``, the port copies
FRAME_SIZE, COS2, TAU and MIN_SUPPORT into ``snap_hold`` in that one cycle and
inverts ``snap_ack_h``. A write that completes in the same cycle is not in the
copy. Once the acknowledge is back in ``clk``, ``snap_capture`` opens the
configuration clock gate for one cycle, the ``cfg_*`` registers load, and
``snap_done`` pulses in the next cycle. The ``cfg_*`` outputs then stay as they
are until the next ``snap_done``, because nothing else clocks them. From
``snap_req`` to ``snap_done`` takes 12 to 16 ``clk`` cycles.

Grid word
---------

A write to GRID_Z holds its data phase. In the first data-phase cycle the port
stores ``ahb_hwdata[15:0]`` in ``grid_rz_send`` and inverts ``grid_req_h``.
GRID_INDEX and GRID_XY cannot change meanwhile, because the bus is held, so
they serve as the rest of the word. On the clk side the new request sets
``grid_capture``, which opens ``u_grid_word_gate`` for one cycle, and
``grid_valid`` rises in the next cycle. The ray interpolator stores the word
in a cycle in which it does not read that bank and pulses ``grid_ack``.
``grid_valid`` falls and ``grid_ack_c`` inverts. Back in ``hclk`` the
acknowledge passes one more flop (``grid_ack_seen_h``) before it is compared,
for the reason given under resets. When it matches, GRID_Z takes the new
``rz``, GRID_INDEX advances and ``ahb_hreadyout`` rises. A write whose
acknowledge comes at once has 6 or 7 wait states at the rated clocks, by the
phase of the two clocks.

The range check of GRID_INDEX is made in the address phase, on the value that
a GRID_INDEX write in the overlapping data phase is storing. A GRID_Z write
with gx above 32 or gy above 24, of the wrong size, or while the core is in
reset gets the two-cycle ERROR at once and changes no register.

Event counts
------------

The core's one-cycle pulses (short line, long line, short frame, long frame,
frame start) are counted on the clk side in five 6-bit counters. When the
handshake is idle and a count is pending, the counts move to ``event_hold``,
the counters restart from the pulses of that cycle, and ``event_req_c``
inverts. The port copies ``event_hold`` into ``event_recv`` and, one cycle
later, adds it to the counters and sets the sticky STATUS bits. A round trip
takes about 20 ``clk`` cycles at the rated clocks, so a counter of 63 never
fills. A word that is sent always holds at least one event, and the RTL
asserts that no word of zeros reaches the counters.

``event_hold`` has no reset. ``rst_n`` takes hold in the port at the second
``hclk`` edge, and until then the port can still take a word whose request
it has seen, while the register stage of the core reset would clear the word
at the fifth ``clk`` edge, 3.0 to 3.7 ns after the pin. Left alone, the word
is taken whole, or not at all once ``core_reset_h`` is high. The request flop
is still cleared, and its change reaches ``hclk`` only after ``core_reset_h``
has blocked the take, since both pass the same number of ``hclk`` flops and
the request starts later. When a clearing
write (STATUS, LINE_ERRORS, FRAME_ERRORS or FRAME_COUNT) meets an arriving
count in the same ``hclk`` cycle, the register is cleared first and the count
is added, so no event is lost.

FRAME_ACTIVE is a level and crosses through a plain ``fpf_sync``. STATUS shows
it two or three ``hclk`` cycles late.

Register port resets
====================

Each reset pin has two ``fpf_reset_sync`` instances, one per clock. They are
two plain flops without an asynchronous clear, so a domain sees assertion and
release only at its own clock edge.

============== ======== ============= ==============================================================
Output         Clock    Pin           Clears
============== ======== ============= ==============================================================
fabric_reset_h ``hclk`` ``hresetn``   registers, counters, AHB response, hclk ends of all handshakes
core_reset_h   ``hclk`` ``rst_n``     hclk ends of all handshakes, a waiting GRID_Z write (ERROR)
core_reset     ``clk``  ``rst_n``     clk ends of all handshakes, ``cfg_*`` to reset values
fabric_reset_c ``clk``  ``hresetn``   clk ends of all handshakes, a snapshot request in progress
============== ======== ============= ==============================================================

Either reset therefore clears both ends of every handshake, and request and
acknowledge are equal, both 0, once both domains have seen it. The AHB
response is forced to OKAY and ready by ``fabric_reset_h`` itself, not by the
state behind it, and the data-phase flags are cleared, so a read in reset
returns 0. The port leaves reset on the second ``hclk`` edge after
``hresetn`` rises, and a transfer whose address phase ends on that edge or
earlier has no effect.

rst_n alone
-----------

The clk side normally sees ``rst_n`` first, within 3 ``clk`` cycles, and its
cleared ``grid_ack_c`` could then look like an acknowledge to a GRID_Z write
that waits with ``grid_req_h`` at 0. The extra ``grid_ack_seen_h`` flop makes
that path one ``hclk`` edge slower than ``core_reset_h``. Both paths end in an
``hclk`` synchroniser, and the one from the clk side starts at least two
``clk`` cycles after the pin, so the reset always wins and the write ends with
ERROR. A GRID_Z write that arrives while ``core_reset_h`` is high also ends
with ERROR, and the registers keep their values.

Note that a word that the core has stored just before ``rst_n``, but whose
acknowledge has not reached ``hclk``, ends with ERROR although it is in the
grid. The window is as long as the acknowledge takes to cross, two to three
``hclk`` cycles. Software should write such a point again.

hresetn alone
-------------

The registers return to their reset values and the hclk ends are cleared. On
the clk side ``fabric_reset_c`` clears the snapshot request and a grid word
that waits in ``grid_valid``, but not ``cfg_*``, so a frame in progress
finishes with its snapshot. An answer that is already in ``snap_capture`` is
still used for the same reason. If the core holds ``snap_req`` through the
reset, the clk side asks again as soon as ``fabric_reset_c`` falls, and the
port answers after its own release, with the reset values. A snapshot whose
copy was made in an ``hclk`` cycle before the reset reached ``hclk`` can still
complete with the old values.

Data words under reset
----------------------

The data word of each handshake stays still, under either reset, until the
receiving end has taken it or is itself in reset. ``snap_hold`` and
``grid_rz_send`` have no reset and change only when a new handshake starts,
and ``event_hold`` has none either (section Event counts). GRID_INDEX and
GRID_XY, the rest of the grid word, are cleared by ``fabric_reset_h`` at the
third ``hclk`` edge after ``hresetn`` falls, 5 ns or more after the pin at
the rated clocks. ``fabric_reset_c`` stops the core from using a captured
word from the third ``clk`` edge, at most 2.2 ns after the pin. This holds
within the limits on ``hclk``'s period (section Clocks).

Minimum reset length
--------------------

Let a reset pin be low from t0 to t1, and let Tx be the period of the domain
that clears a request or acknowledge flop and Ty that of the domain that reads
it through ``fpf_sync``.

1. The first X edge after t0 may miss the pin. The next one loads
   ``reset_stage1``, the one after that ``reset_stage2``, and the flop is
   cleared at the fourth. The flop has changed by t0 + 3 Tx at the latest.
2. On release, the Y synchroniser can let go as early as one Ty after t1 (the
   first edge just after t1 loads ``reset_stage1``, the next one
   ``reset_stage2``). The first cycle of normal Y logic then uses the value that
   its ``fpf_sync`` stage 1 sampled at about t1.
3. So the cleared flop must have changed before t1, which gives
   t1 - t0 > 3 Tx.

The condition holds in both directions, so a reset must be longer than three
periods of the slower clock.

=================================== =================== =============
Case                                Needed              At 740.7 ps
                                                        and 2.5 ns
=================================== =================== =============
hclk flop read in clk               more than 3 Th      7.5 ns
clk flop read in hclk               more than 3 Tc      2.2 ns
with a fan-out of D stages on clk   more than (3+D) Tc  3.7 ns (D=2)
specification, 16 Tc and 4 Th       11.85 ns            margin 4.3 ns
=================================== =================== =============

In ``clk`` cycles alone the port needs 11 (8.15 ns), in ``hclk`` cycles 4
(10 ns). The specification's 16 ``clk`` and 4 ``hclk`` cycles cover this at
any ratio of the two clocks within the limits on ``hclk``'s period, because
4 Th is always more than 3 Th and 16 Tc is always more than 3 Tc.

Technology and approved cells
=============================

The block uses the ASAP7 7.5-track standard cells at three thresholds (LVT,
RVT and SLVT) and the kit's ``fakeram_256x64``. Every netlist of the flow
may hold only cells from the approved list, which removes:

- every cell with a fractional drive (``NAND2xp5``, ``INVxp67``, the ``HB``
  delay cells, ``ICGx2p67DC``),
- every cell with four or more transistors in series in either network, which
  covers the four-input NAND, NOR, AND and OR,
- every SLVT flop, latch and clock gate.

SLVT combinational cells stay on the list, but they must make up no more
than 28% of the standard cells. That cap is checked on the netlist, not
built into the list (run record Approved cells in the final layout). Taps,
fillers and decaps carry no logic and stay on the list.

Derivation
----------

The list is not kept in the repository. Before synthesis, ``make cells``
derives it from the installed kit with ``scripts/approved_cells.py`` and
writes it under ``build/kit``.

- The cells and their kinds come from the slow-corner Liberty. A cell with
  an ``ff``, ``latch`` or ``statetable`` group is sequential, and one marked
  ``clock_gating_integrated_cell`` is a clock gate.
- A fractional drive is read from the name, where a ``p`` after the ``x``
  marks the fraction.
- Transistors in series are counted in the kit's SPICE netlist of each
  threshold. These netlists are extracted layouts, so the script first
  merges the nodes that each parasitic resistor network joins. It then
  walks the n and p networks of the cell for the longest chain of devices
  through nodes that only that network's diffusion touches. A cell with no
  netlist cannot be judged and is barred as well.

Besides the two lists, the script writes ``dont_use.tcl`` for the tools and
``cells.tsv`` with each cell's threshold, longest chain and verdict. Note that
make derives the list again when the script changes, not when the installed
kit does, so a new kit needs ``build/kit`` removed first.

Of the 663 cells at the three thresholds, 288 are barred and 375 stay (125
LVT, 125 RVT and 95 SLVT logic cells and 30 physical cells). A cell can fall
under more than one rule.

============================ ======== ==========
Rule                         Removes  Alone
============================ ======== ==========
fractional drive             207      183
four or more in series       45       24
SLVT sequential or gate      42       30
no cell netlist              27       18
============================ ======== ==========

The series rule finds 15 cells at each threshold: ``AND4x1``, ``AND4x2``,
``AND5x1``, ``AND5x2``, ``NAND4xp25``, ``NAND4xp75``, ``NAND5xp2``,
``NOR4xp25``, ``NOR4xp75``, ``NOR5xp2``, ``OR4x1``, ``OR4x2``, ``OR5x1``,
``OR5x2`` and the delay cell ``HB4xp67``. The cells without a netlist are the
``DFFHQNV2X``, ``DFFHQNV4X`` and ``DFFHQNH2V2X`` flops. The script also reads
the kit's SRAM-threshold library, which the tools never load, and bars all
202 of its cells for want of a netlist. Its printed totals (865 cells, 490
barred) include them.

Use in the flow
---------------

Every stage from synthesis to the ECO loads ``dont_use.tcl`` after it reads
the design, and every repair (sizing, buffering, threshold swaps, hold
buffers) chooses from what is left. A few steps name their cells themselves,
and the dont-use setting does not govern those. Their names are all on the
list.

================== ==========================================================
Stage              Cells it adds
================== ==========================================================
synthesis          mapped from the list only, with ``DFFHQx4``, ``DFFLQx4``
                   and the scan flops barred as well, and ``ICGx1`` (LVT)
                   named for clock gating
floorplan          taps, named (``TAPCELL_ASAP7_75t_R``)
power grid         none
scan swap          ``SDFHx1`` to ``SDFHx3`` at LVT and RVT, named, and any
                   other flop stops the stage
placement          port buffers and repair, from the list
clock tree         tree buffers named in the settings (LVT ``BUFx4`` to
                   ``BUFx24``), then setup and hold repair from the list
routing            repair on the global routes, from the list
fill               fillers named in the settings (``FILLER`` and
                   ``FILLERxp5``, each threshold)
ECO                setup and hold repair from the list, then the same fill
================== ==========================================================

Hold is repaired with whole-drive buffers, because the kit's delay cells have
fractional drives. The view stage loads no list but adds no cells. The named
cells are checked only after the fact, when the check of the final layout
counts every instance outside the list.

Floorplan
=========

The outline is a rectangle of 1.3:1, sized so that the standard cells and
the SRAMs fill 63% of the core at the start of placement. Each SRAM counts
with its bare footprint of 16.72 x 42.0 um (702.24 um2). Its 0.5 um halo is
not in that figure, so the halo comes out of the other 37%.

The floorplan computes the core from the synthesised netlist itself. It sums
the footprints of the standard cells, adds the SRAMs, divides by 0.63, takes
the height for 1.3:1 and rounds it up to whole rows and the width up to whole
sites. The die adds a margin of 2.16 um on every side. For the netlist of
the RTL freeze (synthesis of the RTL at commit f09866f, in the sign-off run
at commit 8ba4fbc) the floorplan log reads::

    Outline: cells 11122.0 um2, 16 macros, core 214.812 x 165.240 um, starting utilisation 63.0%

============================== =============================================
Step                           Result
============================== =============================================
standard cells                 76,863 cells, 11,122.0 um2
with 16 SRAMs                  11,122.0 + 16 x 702.24 = 22,357.8 um2
core area at 63%               35,488.6 um2
height at 1.3:1                165.224 um, up to 612 rows of 0.270 um
width, 1.3 x 165.224 um        214.791 um, up to 3,978 sites of 0.054 um
core                           214.812 x 165.240 um (1.300:1), 35,495.5 um2,
                               63.0% starting utilisation
die                            219.132 x 169.560 um (1.292:1), 37,156 um2
============================== =============================================

The die must stay within 37,250 um2, with a width over height of 1.29 to
1.31. The equal margins pull the die's ratio below the core's 1.300. The die
of the RTL freeze is 94 um2 under its limit, which about 38 um2 more of
standard cells would use up (0.3%), so a netlist that grows needs its outline
checked against the limit again.

Data flows west to east. The depth input pins are on the west edge, the
output pins on the east edge, and the AHB, scan, clock and reset pins on the
south edge, with ``clk`` at its centre. The macros stand in two rows flush with
the north and south core edges, so that the band between them stays whole for
the lane. All pins of a macro are on its left edge (M4), so the macros go in
pairs that face one shared channel, the left one mirrored. The channel holds
the macro's input and capture registers and their hold buffers, and is wide
enough for tap rows. The backs of two pairs abut exactly.

The floorplan asks for a channel of 14.0 um and starts the right-hand macro
of a pair on the next 0.054 um site. In the layout of the RTL freeze the
channel of the westmost pair in each row is 14.006 um and the other three are
14.026 um. A row is 8 x 16.72 + 4 x 14.0 = 189.76 um wide as planned and
189.844 um as placed. The north row is centred in the core, and the south row
starts at its west edge.

====== =======================================================================
Row    Macros, west to east
====== =======================================================================
north  line-buffer row sets 0 and 1
south  the four ray-grid banks (near the interpolator and the AHB pins), then
       row set 2
====== =======================================================================

The root clock gates and their enable registers are held in a small region at
the die centre. Scan flops are swapped in after the floorplan, and the chains
are stitched by location after the first global placement: 16 chains on
``clk`` and one on ``hclk``, so no chain crosses clocks. The reset
synchronisers stay plain flops outside the chains.

Power grid
==========

M1 carries the followpins. Straps run on M5 (0.12 um at 5.4 um), M6 (0.288 um
at 10.8 um) and M7 (0.544 um at 10.8 um), and M8 and M9 carry 1.6 um straps at
10.8 um. The block's supply pins are the M9 straps. Signals use M2 to M7 only.

The static drop may be 3% of 0.70 V on each rail (21 mV). The placed design
draws about 51 mW with every macro at its Liberty power plus 1.5 mW, or 2
uA per um2. Spread evenly, a 0.544 um M7 strap that collects a 21.6 um strip
and is fed from M8 every 10.8 um loses about 0.5 mV. The drop comes instead
from the macro channels, where the interface registers crowd into 14 um. With
M7 at 21.6 um every second channel had no VDD strap and the drop reached 3.5%.
M7 at 10.8 um puts both nets in every channel. The placed estimate is then
1.97% on VDD and 0.80% on VSS (run record Power grid pitch).

Clock tree
==========

The tree is built from the approved cells with the clock wires estimated on
M5. Each macro keeps its own clock gate, which the tree builder places among
the macro's interface registers, so a macro is clocked with the registers
that feed it. After the tree the constraints are read again with the
propagated clock, setup is repaired, and hold is repaired at the fast corner
with whole-drive buffers (``BUFx2`` and ``BUFx4``), because the kit's delay
cells have fractional drives and are barred. The macro inputs need 50 ps of
hold, which takes about half of the hold buffers.

Power recovery (release 1.2)
============================

Release 1.2 is a new placement and routing of the 1.1 netlist, with the
standard-cell power at the workload cut by at least 10%. It is a drop-in
replacement for 1.1: the same RTL, ports, pins, pin order, outline, SRAM
places and supply pins, and the same timing limits. Nothing in the RTL
changes.

Baseline
--------

Every figure here is the sign-off command's power check on the 1.1 layout,
with 1.1's configuration (mode ``func``, typical corner, each SRAM at its
Liberty power plus 1.5 mW, the bench's workload run on the final netlist).
The run record Power recovery of release 1.2 gives the run.

=============================== ==========
Figure                          1.1 (mW)
=============================== ==========
total                           83.61
SRAMs                           36.79
standard cells                  46.82
clock network                   9.87
registers                       19.11
combinational logic             17.84
leakage (mostly the SRAMs)      2.20
=============================== ==========

The workload takes 240,283 ns and 20,090 nJ. Release 1.2 must bring the
standard cells to 42.14 mW or less (0.90 x 46.82), with neither the total nor
the SRAMs above 1.1's, the same power settings and workload, and an SLVT share
of 10.4% or less, so that no saving comes from another corner, a lighter run,
the SRAMs or leakage that the typical corner hides.

Where the power goes
--------------------

Sign-off's report by instance splits the 46.82 mW by what put each cell
there. Cells are matched by name against the synthesis netlist.

============================== ======== ========= ============================
Group                          Cells    Power     Note
============================== ======== ========= ============================
registers                      13,706   19.11 mW  about 1.5 uW a register for
                                                  each cycle that it is clocked
synthesis logic as mapped      37,832   8.90 mW
synthesis logic, resized       21,338   5.82 mW   sized or re-thresholded by
                                                  repair
clock tree buffers             491      7.91 mW   187 upper, 304 at registers
clock gates                    1,038    1.95 mW   1,016 from synthesis
setup repair buffers           5,454    2.43 mW
hold buffers                   3,961    0.35 mW
logic rebuilt by repair        1,565    0.30 mW
============================== ======== ========= ============================

Hold buffers are not where the power is. Of the 3,961, 1,693 pad scan paths
(a flop's output into the next flop's scan input), 456 the SRAM inputs, and
the rest functional paths, but together they draw 0.35 mW, because a hold
buffer is a small cell on a short path. The registers are most of the power,
and a register's cost is its clock pin: one that is clocked every cycle with
unchanged data still draws 1.5 uW, against about 2.0 uW when its data moves.

The clock network is the lever. Synthesis gives each clock gate a bounded
number of registers (about seven on average), so its 1,016 gates form only
131 groups of one clock and one enable: 55 gates of the line buffer share one
enable, 20 of the ray interpolator another. The RTL's wrappers add 22 gates
(the root gates and one for each SRAM). Each gate's clock pin is 2.27 fF, as
much as five register clock pins, and it switches every cycle whatever its
enable. Those
pins alone take about 1.6 mW of the tree's switching, the gates draw 1.1 mW
of their own, and the 187 upper tree buffers exist mostly to drive them.

Changes
-------

#. Clock gates of one enable are merged. After the scan swap, the gates on
   ``clk`` that share a clock net, an enable net and a test-enable net
   become the first of them by name, which takes over all their registers,
   and the tree builder then buffers the gated net behind it. Of the 977
   gates that synthesis put on ``clk`` 859 go and 118 stay. A merged gate's
   output is the same function of the clock and the enable as each output
   it replaces, so every register keeps its clock. The 39 gates on ``hclk``
   stay as they are, because that tree is small and draws little, and with
   them merged it took a level more and 23 ps more insertion delay. The root
   gates and the SRAM gates of the RTL's wrappers are not touched.
#. Placement prices power as well as area and time, with random inputs
   (the clock pins, which every input pattern clocks alike, are most of the
   power), so that registers of one leaf are drawn together and the leaf nets
   shorten. It also runs denser, at 0.80 instead of 0.68, which shortens the
   signal nets.
#. Setup repair after the clock tree gives slack beyond its target back to
   smaller cells.
#. No register is sized above ``SDFHx2`` by repair. An ``SDFHx4`` draws
   about 1.2 uW more than an ``SDFHx1`` on every cycle, where a buffer
   behind a small register costs power only when its data moves.
#. The depth inputs keep the 150 ps of slack into the input buffer at SS
   that 1.1 gave the chip. The 1.1 ECO held it with a repair of its own,
   and a first layout of 1.2 without it put the ``ready`` register far from
   its pin at about 57 ps, while setup repair that gives slack back would
   spend any margin left. The layout's constraints (``recovery/flow.sdc``)
   raise those inputs' delay by 160 ps for every repair, 150 ps and 10 ps
   for the difference between the layout's extraction and sign-off's.
#. The clock's mean arrival at the registers stays within 5 ps of 1.1's at
   SS, TT and FF, for ``clk`` and ``hclk``, because the chip balances its
   tree to it and the stream budgets count from it. Sign-off gives 1.1
   236.8, 175.3 and 141.3 ps for ``clk``, and 109.6, 80.7 and 65.2 ps for
   ``hclk``. The closure report measures it on the final layout, for
   both releases on the same timer and extraction. The port budgets count
   from the block's own mean, so a later mean at FF is taken from the chip's
   hold margin at the depth inputs: the depth inputs' hold slack at FF must
   exceed the shift, and the integration notes give each shift.

Everything else is as in 1.0: the floorplan script (with the outline and pins
read from the 1.1 layout instead of derived from the netlist), the power
grid, the scan swap and stitching by location, hold repair and its margins,
routing, fill and the timing ECO.

Hazards
-------

- A merged gate stands higher in the tree than the gates it replaces, so its
  clock arrives earlier and its enable has less time. The gating checks are
  part of sign-off's setup at every corner.
- The registers behind a merged gate get a buffered branch, which the tree
  builder balances against the rest. Skew at the port registers must stay
  within sign-off's 30 ps.
- Scan shift works as before: every clock gate is open in shift mode (its
  test enable is ``scan_en``), and the chains are stitched by location as
  before. The stitching is new, so each chain's length, order and output
  polarity are new, and the integration notes give the chain table of each
  release.
- Idle power changes little, since the root gates close in idle as before,
  so the idle ratio rises with the lower workload power, to about 6%
  against 15%.
- IR drop follows the local current, which the denser placement raises in
  the lane's band while the total falls. The static drop check covers it
  against 3%.
- The timing models keep their arcs and change in their figures, and the
  clock arrival is held as above.

Measurement
-----------

Each change is judged by a pair at the same stage with the same estimate:
the layout tool's power report after the clock tree and hold repair, with
the activity of the workload run on that stage's netlist in the simulator.
Only routed layouts are compared with the baseline, on the sign-off command's
own power check.

Power closure (release 1.3)
===========================

Release 1.3 meets the power goal of 1.2 with one RTL change. The residual
test's table of TAU x N^2 in each lane gets a clock gate that opens only
when the configuration has changed, and the change is made on the 1.2
database from its clock tree stage on. The goals are those of 1.2
unchanged: standard cells at most 42.140 mW, the total at most 83.6098 mW,
the SRAMs at most 36.7874 mW, and the workload between 239,082 and
241,485 ns, on sign-off's power check with 1.1's settings. Release 1.2
stays as it was handed off.

Register census
---------------

We counted every register group of the 1.2 final netlist by its RTL name,
with its power on sign-off's report by instance and its activity in the
workload run (``scripts/register_census.py``). A group's output changes in
at least as many clocks as its busiest bit and at most as many as the sum of
its bits. The groups below change in under 5% of clocks by the first measure
and are clocked in over 5%. Together the 175 such groups hold 799 registers
and draw 1.105 mW of the registers' 17.815 mW.

============================================ ===== ======= ========== ==============================
Group                                        Flops Power   Changes in Load condition
============================================ ===== ======= ========== ==============================
classifier ``table_entry[*].used.value``     207   0.321   0.00%      a snapshot or the core reset
ray interpolator ``pair_slope``              66    0.097   2.0-54%    a new grid column pair, which
                                                                      the RTL does not name
ray interpolator ``pair_base``               63    0.092   2.3-66%    as ``pair_slope``
line buffer ``queue_count``                  24    0.038   0.1-0.3%   a read request or its answer
classifier ``threshold``                     23    0.037   3.3-6.8%   none, a pipeline stage
lane ``count_pipe``                           20    0.031   3.2-18%    none, a pipeline stage
the other 163 groups                         310   0.440   under 5%   none in most, pipeline bits
register port event counters (five)          80    0.040   0.00%      a status event, on ``hclk``
output ``level``                             6     0.009   0.00%      a sink stall
hold buffers on scan paths                   2,048 0.133              not registers, see below
hold buffers on functional paths             2,469 0.211
============================================ ===== ======= ========== ==============================

Power is in mW. Only the threshold table both holds a value that a named
condition decides and draws enough to close the 0.146 mW gap of 1.2. The
pair registers of the ray interpolator would save about 0.18 mW, but
their load condition is a new pair of grid columns, which the RTL would
have to derive from the column pointers, and the change would touch the
ray path of every pixel. They are left as the next step if the table alone
does not reach the goal. The rest are pipeline stages whose data happen to
be quiet, or groups under 0.04 mW.

Hold buffers on scan paths are the ones whose chain of hold buffers ends on
a scan input. They switch with their register's output in functional mode
and draw 0.133 mW. Stitching the chains in clock-tree order, so that each
register feeds a neighbour on the same leaf, would remove most of them. That
is not part of this release.

The change
----------

In 1.2 each lane reloads its table from ``cfg_tau`` at every edge of the
lane's clock, which runs through the whole burst, although ``cfg_tau``
changes only at the edges of the snapshot's gated clock (the core reset and
each snapshot). In 1.3 each lane's table has a clock gate of its own
(``u_table_gate``), whose enable is a load request of that lane
(``tau_load``). The request is a register on the core clock. It is set at
every edge where the configuration copy loads (``cfg_load``, the enable of
the snapshot's gate) and cleared at the next edge where the lane's own clock
runs (``lane_enable``). The table therefore loads ``cfg_tau`` x N^2 at the
lane's first clock edge after each change of the configuration, which is
the edge at which the ungated table took the new value, and holds between.
The threshold register reads the same table value at every lane edge as it
did in 1.2.

A lane's clock is stopped while the snapshot is taken, unless a reset
arrives during the capture, so a load pulse at the snapshot would not reach
the table. The request waits for the lane's next edge instead, and setting
it wins over clearing it at an edge where both happen. Each lane clears
only its own, so at LANES 2 and 3 a lane that wakes first cannot leave
another stale. The resets behave
as before. ``rst_n`` alone loads 64 x N^2, and the next frame's snapshot
loads the TAU that was written (200 if 200 was written). Both resets with
no write give 64 x N^2.

An assertion in the classifier checks, at every lane clock edge without a
pending request, that each entry equals ``cfg_tau`` x N^2, which the
ungated table would hold there. It is armed by the first load, because no
register holds a defined value before it, and an unknown request in a
four-state run does not arm it. The new gate takes ``scan_en`` as its test
enable like every other gate, and ``tau_load`` is a scan register like the
rest.

Netlist and layout
------------------

A synthesis of the changed RTL alone also differs in units that the change
does not touch, which would blur a 0.3 mW comparison. The 1.3 synthesis
netlist is therefore the 1.1 synthesis netlist with the cones of the new
registers and gates taken from the new synthesis, and the table's registers
moved onto the new gate (``power/flow/synth_netlist.py``): the gate and the
request register come in with 8 cells of logic, and 207 registers change
their clock. Sign-off's equivalence proves it against the changed RTL.

The layout is the 1.2 database after its clock tree and repair, with the
change made there (``power/flow/table_gate.tcl``), and then the 1.2 flow's
routing, fill and timing ECO stages. In the 1.2 tree the table's 207
registers sit on eight leaves of one branch of the lane's clock, with 30
other registers. Those 30 move to the nearest leaf of the same branch that
stays ungated, and the new gate goes between the branch and the eight leaf
buffers, so the table's registers are clocked one gate later and the rest
of the tree stays as it was. The request register, its inverter and an
AND-OR cell stand beside the lane gate's enable register, and the request
joins that register's scan chain right after it. Repair, legalisation and
the later stages then run as in 1.2.

Two layouts from a new placement were tried first. With global placement
the tree builder gave both trees a level more, and the clock's mean arrival
moved up to 17.9 ps (``hclk`` at SS) on a netlist that differs in 10 cells.
Placement seeded with the 1.2 places kept ``hclk`` within 3 ps but moved
``clk`` by 9.2 ps, because the whole tree is rebuilt. The run record gives
the figures.

Hazards and measurement
-----------------------

- The table's registers stand one gate deeper than the lane's other
  registers, so they are clocked about 10 ps later at SS. They feed only
  the threshold register, and setup and hold repair after the edit cover
  those paths.
- The clock's mean arrival over every register must stay within 5 ps of
  1.1's at SS, TT and FF, for ``clk`` and ``hclk``, as for 1.2. The
  interface is judged as a chip balanced to 1.1 sees it: each port class's
  worst slack (setup at SS, hold at FF), corrected by its clock's mean
  shift, must stay non-negative, the depth inputs' hold slack at FF must
  exceed the shift, and the register-to-output hold at FF so corrected must
  be at least 32.3 ps (1.1's 37.3 ps less 5 ps). The port registers' own
  mean is printed and not judged, because it mixes the registers that
  capture the inputs with those that launch the outputs.
- The chains keep 1.2's order, with ``tau_load`` added to one of them, so
  that chain is one flop longer and its polarity at ``scan_out`` flips. The
  integration notes give the 1.3 chain table.
- The change is judged by a pair at the clock-tree stage (the layout tool's
  estimate with the workload's activity on each netlist, as for 1.2), and
  the routed layout only on sign-off's power check against the 1.1
  baseline.

Speed grade (release 1.4)
=========================

Release 1.4 is a faster grade of the block: the function of release 1.3
with the core clock at 1.45 GHz, a period of 689.6 ps (1/1.45 GHz rounded
down), on the same outline, pins, pin order, supply pins and port budgets.
It is a new synthesis and a new layout, not an ECO, and it is the first
layout with spare cells for later metal-only changes. ``hclk``, the scan
shift clock and every other limit are those of the 1.35 GHz part. Releases
1.0 to 1.3 stay as they were handed off.

Budget by class
---------------

At 689.6 ps every path loses 51.1 ps against 740.7 ps. The table takes the
worst setup path of each class at ``func`` SS on sign-off's extraction, from
the closure reports of 1.3 and 1.0, less 51.1 ps. The crossings keep their
500 ps bound, which does not follow the period, and ``hclk`` and the shift
mode keep their clocks.

=========================== ======== ======== =========== ==========================================
Class                       1.3 (ps) 1.0 (ps) grade start Worst path in 1.3
=========================== ======== ======== =========== ==========================================
register to register        +9.1     +25.6    about -42   ``u_line_buffer.window_middle`` to the
                                                          covariance's ``overflow_1``
other input to register     +26.0    +35.0    about -25   ``m_axis_tready`` to ``u_output.level``
register to output          +66.3    +105.4   about +15   ``reset_output`` to ``m_axis_tvalid``
reset synchronisers         +67.3    +105.4   about +16   ``u_core_reset_clk`` to ``u_input.sample``
depth input to register     +183.7   +22.1    about +133  ``s_axis_tvalid`` to ``u_input_buffer.ready``
=========================== ======== ======== =========== ==========================================

In 1.0 the depth inputs ran through the whole acceptance decision, which
1.1's beat register took off them. They need at least 150 ps of setup slack
at SS, as 1.1 gave the chip. That margin is absolute, because the depth engine's data arrive 270 ps
after the clock whatever the period, so the class needs about 17 ps more
than the table's start.

The register-to-register class is the lane's arithmetic (covariance, plane
fit, classifier, back-projection) and the ray interpolator's column FIFO.
The other classes are each a handful of named paths.

Trial
-----

We synthesised the 1.3 RTL at the grade's period and laid it out with the
released flow on the 1.1 outline and pins, with the layout constraints at
689.6 ps and the depth inputs held 160 ps inside their budget, as 1.2 did.
Placement runs with scan flops, clock gates, OCV and uncertainty, and is
read at SS. The figures come from the layout tool's own estimates and
extraction.

============================================= ========= ============== =================================
Run                                           Cells     Placed setup   After the tree and repair
============================================= ========= ============== =================================
synthesis as released (medium effort)         75,787    -43.8 ps,      not run
                                                        479 ends
synthesis at high effort                      73,247    +11.9 ps       -39.6 ps, one end:
                                                                       ``s_axis_tvalid`` to the input
                                                                       buffer's clock gate
high effort with the RTL change below         73,611    -6.2 ps,       +3.9 ps, every end met;
                                                        8 ends         routed +12.6 ps, hold +7.1 ps
============================================= ========= ============== =================================

The synthesis's high effort builds each operator at two efforts and keeps
the better one. It took 48 s against 11 s and gave the lane 55 ps at
placement. The one end left after the tree is a clock gate's enable. The
gate that synthesis inferred for the input buffer's beat register takes
``push``, which is ``s_axis_tvalid`` with the registered ready, and a clock
gate is checked against its own clock pin, about 100 ps ahead of the
registers that it clocks, with a setup time of up to 116 ps at SS for the
large gate that repair chose. No sizing makes up 40 ps at the gate, so the
RTL changes.

RTL changes
-----------

Both changes keep every port's behaviour cycle for cycle, and neither adds a
cycle.

- The input buffer's beat register loads at every edge where the port is
  open (``s_axis_tready`` high), whether or not a beat is offered, so its
  load enable comes from two registers and not from ``s_axis_tvalid``. An
  open port means that the register is empty or that its beat leaves at
  that edge, which is how ``ready`` is formed, so a load without a beat
  overwrites nothing, and ``entry_valid`` still follows ``push``. An
  assertion in the input buffer checks that rule at every edge after the
  first reset: with the port open and a beat held, the beat leaves.
- The output FIFO's next level is formed twice from registers, once for a
  free head and once for a held one, and ``m_axis_tready`` only chooses
  between them. A free head takes one entry from the array if the level is
  not 0, and a packed beat then goes to the array. With the level at 0 a
  free head takes the packed beat itself and the level stays 0. A held head
  takes nothing and the array gains the packed beat. The ready then passes about three cells
  instead of about twelve. The pointers and the head's load already took
  the ready through two or three cells.

The change is a patch, ``grade/rtl.patch``, applied after 1.1's and 1.3's
patches to a copy of the released RTL. The locked testbench ran unchanged
on the patched RTL at the grade's period, at LANES 1 to 3 in two states
and at one lane in four, with every run passing (``make grade-regress`` and
``make grade-sim-four-state``).

Latency
-------

The latency of 1.3 is 31 of the 32 cycles allowed, so one cycle at most can
be added on the pixel's path. The grade adds none. The output side needs no
register stage, because the ready chooses between candidates within the
cycle, and the lane's arithmetic closes within its present stages at high
effort. The one spare cycle is kept for a lane stage, and the output side
may not take it. A later change that adds a lane stage must show the
latency again at LANES 1 to 3 and move the classifier table's load request
of 1.3 with it.

Threshold voltage and sizing
----------------------------

SLVT is rationed at 28% of the standard-cell instances, without taps,
fill, decaps or spare cells, and sequential and clock-gating cells stay
off SLVT as the approved list requires. Synthesis keeps its leakage price
of 0.1 (the released setting), which keeps the netlist near 15% SLVT, and
the layout's repair swaps thresholds only after sizing and logic repair.
The budget goes to the units whose paths need it. In the trial layout the
share per unit at the end was as below, and the grade's run must stay
within the budget column.

================================ ====== ====== =========
Unit                             Cells  SLVT   Budget
================================ ====== ====== =========
covariance                       19,276 20.1%  26%
plane fit                        11,448 17.4%  26%
classifier                       10,214 16.5%  26%
cluster and snap                 5,072  15.0%  20%
lane, the rest (counts, valid    1,028  5.5%   10%
bits, the lane's own registers)
ray interpolator                 4,765  28.1%  35%
back-projection                  1,737  26.8%  35%
line buffer, output, input,      14,468 1.4%   5%
register port
clock tree, hold and repair      17,016 22.3%  30%
cells at the top
whole block                      85,043 16.7%  28%
================================ ====== ====== =========

Leakage counts in the idle ratio. In 1.3 the idle power was 6.0% of the
standard cells' workload power, at 7.6% SLVT, and most of the idle power
is the SRAMs' leakage (about 2.1 mW). At 1.45 GHz the clock's idle power
and the workload power both grow by 7%, and the standard cells' leakage
at TT grows about threefold from 7.6% to 28% SLVT, from about 0.13 mW to
about 0.4 mW. The idle ratio is then about 6%, against 15% allowed, and about 7% with
the spare flops on the ungated clock (section Spare cells below).

Power settings of 1.2 and 1.3
-----------------------------

The slack that setup repair gives back to area and power is not given back
on the grade, because the grade has no slack to spare and 1.3 showed that
the step leaves repair with less margin after any later change (review row
59). The other settings of the 1.2 flow were judged at placement and after
the tree, on the netlist with the RTL change.

================================= ======= ========= ========= ========= ======
Flow                              Placed  After the Routed    Routed    SLVT
                                  setup   tree      setup, SS hold, FF
================================= ======= ========= ========= ========= ======
released flow                     -6.2    +3.9      +12.6     +7.1      17.0%
with merged clock gates and       +13.3   +5.7      +10.2     +9.2      13.5%
power-priced placement
and placement density 0.80        +13.7   +8.3      +6.3      +4.8      11.9%
================================= ======= ========= ========= ========= ======

Slacks are in ps, from the layout tool's estimate and, routed, its own
extraction. Merged gates and the power price show no loss at placement and
after the tree, and routed they trade 2.4 ps of setup for 2.1 ps of hold and
3.5 points less SLVT, so both stay. The denser placement gains at placement
but loses 3.9 ps of setup and 4.4 ps of hold once routed, where the hold at
FF is the thinner margin, so the grade keeps the released density of 0.68.

Floorplan
---------

The floorplan is the released one. The die, core and pins are those of the
1.1 final layout, read from a committed copy of its outline and pins
(``grade/start.def``), which ``scripts/start_outline.py`` writes from that
layout. The macros are placed by the released floorplan script where the
data flow puts them, and the grid, rows, channels and placement keep-outs
are as released. Sign-off's ``frozen`` check holds the grade's final
layout to the 1.1 final layout's ports, pins, pin order and outline.

Spare cells
-----------

A metal-only change after tape-out reuses cells that are already on the
base layers, so the grade carries about 1% of its placed standard cells as
spares (about 850). Their mix follows what a small logic fix needs: an
inverted or missing term (inverters, two-input NAND and NOR), a
redistributed load or a delay on a short path (buffers), a new condition
(AOI21, OAI21, AOI22, OAI22), a parity or compare bit (XOR2), and a register
(SDFHx1), all LVT or RVT cells from the approved list. They stand in
clusters at a regular pitch over the standard-cell band between the macro
rows, with a finer pitch over the lane and the register port, where most
logic and most later fixes are.

Every spare's inputs are tied to a tie cell of its cluster and its outputs
are open. The spare flops are clocked from the core clock's root like any
free register, so that they are timed and can serve any unit, and take no
part in the scan chains. That costs power: about 150 more clock buffers and
2 mm of clock wire on the ungated tree, or about 0.4 mW in idle as well as
under the workload, which raises the idle ratio from about 6.2% to about
7.2%. A spare flop that a later fix brings into use is outside every chain
until the fix also stitches it in, which changes that chain's length and
its polarity at ``scan_out``. The spare-cell check fails a spare whose
output has a load, so such a fix cannot pass unnoticed. The
spares are created after global placement and are named ``spare_*``. They
are counted apart from the design's cells in every size figure and in the
SLVT share, and they are included in power and leakage.

A metal-only change keeps every base and contact layer and M1. It cuts the
tie connection of the spare inputs that it needs and routes the new nets on
M2 and above to the spare's pins and to the cells that the fix changes. The
script for such a change is left for later. The integration notes give the
spares' kinds, count and cluster map.

Continuous integration
----------------------

The specification aims CI at 30 minutes, and 1.3's CI took 39.6. The grade's
function checks and its flow through detailed routing, with the slack and
equivalence checks of its routed layout, stay in CI. The layouts and
function runs of 1.0 to 1.3 leave it. Their inputs are locked and ``make``
rebuilds each layout byte for byte, ``make signoff`` runs the lock and
rebuilt checks of all four, and ``make signoff-older`` runs their whole
sign-offs. The grade's flow starts from the committed outline and pins, so
it needs neither the 1.0 flow nor the 1.1 ECO. The two parts run side by
side at eight threads each.

=================================================== ======== ===============================
Part                                                Minutes  Holds
=================================================== ======== ===============================
function: lock, design, bench, coverage, mutants    5.2      sign-off's function checks on
                                                             the grade's RTL
flow: reference model check                         1.2
flow: cell list and the failing cases of the        0.5
project's checks
flow: synthesis                                     0.7
flow: floorplan to placement with spare cells       1.0
flow: sign-off's early check of the placed layout   4.3
flow: floorplan, cell and spare checks, placed      1.0
flow: clock tree, routing, fill, ECO, GDS           2.9
flow: sign-off's slack check of the routed layout   5.9
flow: equivalence of the routed layout              1.0
CI in all (the flow part, the longer)               18.6
=================================================== ======== ===============================

The minutes come from CI alone in a fresh clone with an empty home folder
at commit ec22808 (the release record of 1.4). Before the work the plan
estimated 16 to 23 minutes from the logs of 1.3's CI and the trials.

Hazards
-------

- The depth inputs are held 160 ps inside their budget in every repair of
  the layout, so that sign-off's extraction leaves 150 ps. The project's
  depth-input check reads the grade's closure report on sign-off's
  extraction and fails under 150 ps. A clock gate's enable counts as a
  register input there, since the timer does not list gates among the
  registers.
- The clock tree is built anew, so the clock's mean arrival differs from
  1.1's. It is not bounded for a new grade, and the integration notes give
  it per clock and corner with each port class's worst slack.
- The beat register now also loads when no beat is offered. Every reader
  of its data, start-of-frame and end-of-line bits qualifies them by
  ``entry_valid`` (the input stage through ``beat_accept``, the take
  condition through ``pop``), so the values loaded without a beat are never
  seen. Equivalence of the final netlist is proved against the grade's RTL.

Reference model
===============

The reference model computes exactly what ``teesta_fpf`` must send on its
output stream for a given input stream, calibration grid and register setting.
It is written with plain Python 3 integers and follows the arithmetic of the
block plan (Teesta-FPF block plan, section Function) step by step, so every
intermediate value has the width and rounding of the RTL. The testbench reads
the case files that the model writes, and RTL engineers use the model to look
at the intermediate values of any pixel.

The model needs nothing but ``python3``.

Structure
---------

``model/fpf_model.py`` is built in layers, each usable on its own.

================ ======================= ==================================================
Layer            Entry point             Work
================ ======================= ==================================================
Registers        ``clamp_config``        FRAME_SIZE, COS2, TAU and MIN_SUPPORT as stored
Rays             ``RayTable``            bilinear ray of every pixel from the 33 x 25 grid
Back-projection  ``back_project``        point P of a depth and its ray
Pixel            ``evaluate_window``     covariance, plane fit, classification, cluster
                                         and snap, giving depth and class
Frame            ``correct_frame``       border pixels and centre depth 0 pass with class
                                         3, interior pixels go through the pixel layer
Stream           ``run_stream``          framing rules and error counts, snapshot per
                                         frame, output beats with tuser and tlast
================ ======================= ==================================================

``inspect_pixel`` returns every intermediate value of one pixel in a frame:
the window depths, rays and points, the offsets, N, the overflow flag, s, S, C,
e1, c, A, e2, a, D, T, the normal and its axis, the degenerate flag, dot, nn,
pp with their shifts and mantissas, lhs, t, rhs, the grazing, residual and
few-points decisions, lo, hi, mid and both clusters (count, sum, mean,
distance, support). The names are those of the plan. From the command line,
for frame 4 of the geometry case at pixel (6, 10)::

    python3 model/fpf_model.py tests/cases/geometry 4 6 10

Note that D can come out negative for a nearly perfect plane, because c is
rounded down to 16 bits. The residual test then passes, which is the intended
result.

Test cases
----------

``model/make_cases.py`` writes every case folder under ``tests/cases`` and the
folder's README, which lists the cases and the file format (Teesta-FPF test
cases). Every random choice comes from a fixed seed, and the scenes use only
sums, products, quotients and square roots, which IEEE 754 rounds the same way
on every machine, so the files come out the same everywhere.

Most cases show a room (floor, ceiling, walls, a box, a pole, a dark window and
two small objects near the top-left corner) through a pinhole lens with a focal
length of 460 pixels, which is about 70 x 55 degrees over 640 x 480. Frames
narrower than the sensor are crops of its top-left corner. A pixel near a depth
edge takes the mean range over a 1.5-pixel footprint, which gives the flying
pixels. Noise is 0.05% of the range, and 0.4% of the pixels drop out. The
geometry case has its own grid, a lens of 64 pixels focal length centred on its
64 x 16 frames, and builds its windows from the integer rays, so that planes,
grazing angles, collinear points and 12-bit offsets land exactly where
intended.

========== ====== ============ ============= ======= ======= =========== ==============
Case       Frames Input beats  Output beats  Kept    Snapped Invalidated Not classified
========== ====== ============ ============= ======= ======= =========== ==============
workload   1      76,800       76,800        289,621 8,054   0           9,525
geometry   16     4,096        4,096         2,578   3,871   758         9,177
framing    7      129          144           48      163     0           365
b2b        11     7,716        7,716         14,999  4,854   17          10,994
limits     4      197,388      197,388       765,916 8,727   0           14,909
flag_only  15     3,840        3,840         2,277   654     3,863       8,566
small      1      32           32            38      46      0           44
========== ====== ============ ============= ======= ======= =========== ==============

Running
-------

``make model`` checks the model and the committed cases. It regenerates every
case into ``build/model/cases`` and compares each file with ``tests/cases``
byte for byte, reads the cases below 20,000 input beats back from their files
and runs them through the model again, and checks the model against worked
examples. It takes about 30 seconds and fails on any difference.
``MODEL_CASES=DIR`` points it at another copy of the cases.

``make cases`` regenerates ``tests/cases`` in place. It is run after a change
to the model or the generator, and the resulting change in the case files is
reviewed with the change that caused it.

The worked examples are these:

======================================== ==========================================
Input                                    Expected
======================================== ==========================================
cluster example of the block plan        lo 1498, hi 8510, mid 5004, means 1500 and
                                         8500, a tie at 3500, snapped to 1500
frontal plane, 9 and 6 valid points      class 0
isolated return at MIN_SUPPORT 2         N = 1, class 2, depth 0
isolated return and the plane at 85      class 2 with the centre's own depth
degrees at MIN_SUPPORT 15
plane at 85 degrees to the ray           grazing test fails, residual test passes,
                                         class 1
plane at 60 degrees to the ray           class 0
8 x 3 frames with framing errors         1 short line, 1 long line, 1 short frame
                                         and 2 long frames, short line padded with
                                         0, long line cut, short frame padded
FRAME_SIZE 1031 x 1, 7 x 0, 2047 x 1023  1024 x 3, 8 x 3, 1024 x 768
rays at and between grid points          the grid value, the rounded mean
exponent of 32767, 32768, -32768, -32769 0, 1, 0, 1
======================================== ==========================================

Points the model settles
------------------------

The plan and the interface specification leave a few points open, and the
model takes these readings:

- An offset outside 12 bits is used as its low 12 bits read as a signed
  number. Only the trace sees this, because the pixel is flagged anyway.
- A start of frame inside a line counts as a short frame only. The open line
  is not counted as a short line.
- When the last line of a frame is long, the beats up to its ``tlast`` belong
  to that line. A long frame is counted only for beats after that.
- Beats before the first start of frame count as one long frame, and so do
  the beats after each frame's last line, until the next start of frame.
- The FRAME_SIZE fields are masked to their widths (WIDTH 11 bits, HEIGHT 10
  bits, MIN_SUPPORT 4 bits) before clamping. The case files hold no value
  wider than its field, except one MIN_SUPPORT of 0xFFFF in the flag_only
  case, which stands for a write whose bits 3:0 are all ones.
- The k-th start of frame in a case takes the k-th line of ``cfg.hex``.
- A pixel with no valid neighbour has empty clusters and is invalidated,
  whatever MIN_SUPPORT is. In flag-only mode it keeps its depth, as every
  flagged pixel does.
- The largest diagonal of a is found in the order x, y, z, and a tie keeps the
  earlier axis.

Metal-only change (release 1.5)
===============================

Release 1.5 is the first metal-only change of the block. It changes the
specification in two small ways (flag-only mode at MIN_SUPPORT 15, and a
REVISION register at 0x024) and builds both from the spare cells of the 1.4
layout, with every base layer of 1.4 kept, so that only metal and via masks
change. Releases 1.0 to 1.4 stay as they were handed off.

RTL
---

``metal/rtl.patch`` applies to a copy after the patches of 1.1, 1.3 and 1.4.

- The lane compares its configuration copy of MIN_SUPPORT with 15 and hands
  the result to the classifier, whose last stage then gives a flagged pixel
  without a supported cluster its own depth instead of 0. The class logic is
  untouched. At 15 no cluster can have support, so in that mode every
  flagged pixel takes this branch.
- The register port's read multiplexer gets an entry for index 9 with the
  constant 0x00000105. Index 9 is address bits 5:2 of 0x024, and the data
  phase's ``dp_read`` already requires a word transfer at an aligned address,
  so the unaligned and byte-size accesses at 0x024 still read 0 (or end with
  ERROR, for a size other than word).

Neither change adds a register, so both fit spare logic alone. A new bit of
MIN_SUPPORT was not an option: the register has flops for bits 3:0 only, and
every spare flop is on ``clk``, none on ``hclk``.

Where the change lands
----------------------

The figures in this section come from the 1.4 final netlist and from a timing
run on the 1.4 final database with sign-off's SS extraction at ``func``.

Flag only. Synthesis built each ``out_depth`` bit of the lane's classifier as
one OAI22 (OAI21 for bits 3 and 12) that takes ``_09385_``, the output of the AND2
``_19087_``. That net is 1 for a pixel that is classified and flagged, and it
then selects ``snap_found & snap_depth``, which is the forced 0 when no
cluster was found. ``_19087_`` reads ``unclassified_pipe[5]`` inverted on
pin A and the flag on pin B. The flag's path is the critical one (87.7 ps of
setup slack at ``out_depth[0]``), while pin A has 446.6 ps. So the change
goes on pin A alone: it takes "not unclassified, and not (flag only and no
cluster found)". With that select low, each bit's gate passes the centre
depth, and when a cluster was found nothing changes. One gate serves all 16
bits.

The lane's cluster stage already reads all four MIN_SUPPORT bits about 20 um
from the output stage (buffered copies of the QN of bits 1 to 3, and the
lane's support bit 0, which equals bit 0 whenever bits 1 to 3 are set). The
comparison with 15 is made there, so no wire crosses the die from the
register port.

REVISION. The read data leave through output buffers. Bits 0, 2 and 8 must
read 1. The index decode ``_1646_`` (index bit 0 set and bit 1 clear)
exists, so a read of index 9 takes three more gates. Each of the three bits
is then taken from the net ahead of its output buffer (``net2200``,
``net2204`` and ``net2165``) through a NOR2 with the read of index 9 and an
inverter. A single OAI21 on each bit's AO32 output would have saved a gate,
but those nets run on M6 and M7, and their new branches took M6 in a trial
(see the layout stage below).

Change list
-----------

``metal/change_list.txt`` holds the change twice: as the function at
registers and ports, and as spare gates with their nets. Fourteen spares are
used.

=============== ======== ========= ============================================ =================
Gate            Spare    Cluster   Function                                     Output
=============== ======== ========= ============================================ =================
flag_low        NOR2     (8, 3)    support bit 0 and MIN_SUPPORT bit 1          metal_flag_low
flag_high       NOR2     (8, 3)    bits 2 and 3                                 metal_flag_high
flag_only_n     NAND2    (8, 3)    not (MIN_SUPPORT == 15)                      metal_flag_only_n
flag_only       INV      (8, 3)    MIN_SUPPORT == 15                            metal_flag_only
depth_select    AOI21    (8, 3)    not unclassified and not (flag only and no   ``_19087_`` pin A
                                   cluster found)
index_9_high    NOR2     (1, 1)    index bits 3 and 0 set, bit 1 clear          metal_index_9_high
not_index_9     NAND2    (1, 1)    index is not 9                               metal_not_index_9
revision_read   NOR2     (1, 1)    a read of index 9                            metal_revision_read
read_data_0_n   NOR2     (0, 0)    neither bit 0 nor a read of index 9          metal_read_data_0_n
read_data_0     INV      (0, 0)    bit 0 or a read of index 9                   ``output7146``
read_data_2_n   NOR2     (0, 0)    the same for bit 2                           metal_read_data_2_n
read_data_2     INV      (0, 0)    bit 2 or a read of index 9                   ``output7168``
read_data_8_n   NOR2     (0, 1)    the same for bit 8                           metal_read_data_8_n
read_data_8     INV      (0, 1)    bit 8 or a read of index 9                   ``output7176``
=============== ======== ========= ============================================ =================

Clusters are named by their column and row on the 25 um grid. Cluster (8, 3)
is a dense cluster at (209, 90) um, 8 to 10 um from the output stage's
AND2 and flops and about 24 um from the cluster stage's copies of MIN_SUPPORT.
The register port's clusters stand at (39, 45), (21, 15) and (14, 45) um,
and the port's decode and output buffers lie between them. The decode goes
to the cluster nearest its inputs, and each bit's pair to the cluster nearest
its output buffer that still has a NOR2 and an inverter. The read of index 9
then runs about 60 um to the far bits, on ``hclk``, where time is plentiful.

Timing budget
-------------

=================================== ============ ===============================================
Path                                1.4 slack    After the change (estimate)
=================================== ============ ===============================================
flag into ``out_depth``             +87.7 ps     unchanged; the gate on pin B is not touched
``unclassified_pipe[5]`` into       +446.6 ps    about +400 ps: an inverter and the AOI21 added
``out_depth``
MIN_SUPPORT copy into ``out_depth`` (not timed)  about +120 ps: the copies reach the lane at
                                                 562 ps, then four gates, 24 um of wire, the AND2
                                                 and the OAI22 against a required time of 872 ps
MIN_SUPPORT copies into the         +134.9 ps    a few ps less: one more gate input and wire on
cluster stage                                    each copy
``dp_index`` into ``ahb_hrdata``    +487.4 ps    about +400 ps: four gates and up to 100 um of
                                                 wire on ``hclk``
=================================== ============ ===============================================

The estimates take 20 to 30 ps for each gate at SS and allow about 10 ps for
each 25 um of wire. Hold is read at FF from the routed change, ports
included, and not argued from gate counts. A new path from a register into
``out_depth`` passes the added gates and the old AND2 and OAI22, and the
paths into ``ahb_hrdata`` pass a NOR2, an inverter and the output buffer
after the decode, so no path loses a cell. Were a hold miss to appear, it
would be mended with spare buffers and inverter pairs from the nearest
clusters, never with a new cell. The MIN_SUPPORT copies change only between
frames, but they are timed as ordinary single-cycle paths, so no exception is
needed.

Layout stage
------------

``metal/flow/change.tcl`` applies the list to the 1.4 final database. It
lifts ``dont_touch`` from the used spares and from the tie nets of their
clusters, releases each used input from its tie net, makes the new
connections and moves the listed pins. A net that lost a pin (the tie nets,
and the nets that the moved pins leave) loses its whole wire, because a wire
left on a released pin would short it to its new net. New nets and those
rerouted nets keep to M2 to M5. A net that only gained a pin keeps its wire
and gets a branch. The branches are joined after the incremental global
route, which would otherwise take the wire off the whole net: in a first
trial it rerouted eleven such nets and moved wire off M7. A gained net whose
wire lies on M2 to M5 keeps to them, and one with wire on M6 or M7 leaves the
branch's layers to the router. In the trials the lane's four such nets kept
every M6 and M7 shape, while the register port's AO32 outputs took M6 for
their branches, which is why the REVISION bits are taken ahead of their
output buffers instead.

The stage then sets ``dont_touch`` back on the tie nets. It adds, removes,
resizes, moves and turns no cell, and fails if any cell's master, place or
orientation differs afterwards. The router mends antenna faults with metal
alone. The stage checks the wiring for opens, writes the database, DEF,
netlist and extraction, and the GDS and views follow as for 1.4.

Masks expected to change
------------------------

The new wires run on M2 to M5 with vias V1 to V4, so those eight masks
change. The base layers, M1 (cell pins and rails), M6, M7, the supply layers
M8 and M9 and vias V5 to V8 are expected to stay as in 1.4. Each new via
onto a spare's pin puts its M1 pad inside the pin, so the M1 mask keeps its
shape although the top cell's M1 shapes change.

Sign-off's frozen check holds the base layers, clock tree, ports, pins, pin
order and outline, and the layers M6 to M9 and V5 to V8. It counts every new
via onto M1 as an M1 change, so M1 is left out of its list and held by the
project's own mask comparison instead. Sign-off also counts vias only as a
total, so ``scripts/gds_layers.py`` compares the 1.4 and 1.5 GDS layer by
layer, first shape by shape and then, for each layer whose shapes differ, as
flattened and merged masks, and names the masks that changed.

Proofs
------

- The 1.5 synthesis netlist is 1.4's with the function section of the change
  list added at the named registers and ports (``metal/synth_netlist.py``).
  It is the configuration's ``files.synth``.
- It is proved against the 1.5 RTL by way of a bridge. With 1.4's hints the
  proof left exactly the 19 changed points undecided (the three read data
  bits and the 16 ``out_depth`` bits), because the hints' stages carry 1.4's
  function there, and then spent its budget searching for a register
  relation without them. The bridge is a synthesis of the 1.5 RTL that
  builds every operator as 1.4's synthesis did (289 of 289), recorded from a
  second run of the grade's synthesis whose netlist is 1.4's byte for byte.
  The bridge is proved against the 1.5 RTL with its own hints and against the
  1.5 synthesis netlist register by register, and is used for nothing else.
- The 1.5 layout netlist is proved against the 1.5 synthesis netlist
  register by register, and sign-off's ``equiv`` and ``rtl`` judge it too.
- The 1.5 layout is proved equal to the 1.4 layout, register by register,
  wherever ``u_regs.config_min_support`` is not 15 and the data phase is not
  a read of index 9 (``!(u_regs.dp_read && u_regs.dp_index == 9)``), and
  with nothing wider. Both layout netlists get the same two registers read
  as 0 where their condition holds (``metal/clear_netlist.py``), which
  leaves every other state as it is. This shows that the change touches
  nothing else.
- A change list whose depth select takes ``unclassified_pipe[5]`` inverted
  instead of true must fail both the proof against the 1.5 synthesis netlist
  and the proof against 1.4 (``make metal-equiv-fails``).

Checks and CI
-------------

The spare-cell check reads the change list: a spare that the list uses may
be connected as the list says, and every other spare stays tied, unloaded and
out of the chains. The other checks of 1.4 run on 1.5 unchanged (scan shift,
four-state reset, cell list and Vt share, idle power, floorplan, views with
the arc check, depth inputs), and the arrival and interface checks compare
1.5 with 1.4's closure report.

In CI the 1.5 checks replace 1.4's: the 1.5 function checks, and the grade's
flow through routing with the change stage, its slack, spare-cell and
equivalence checks. By 1.4's parts (CI alone 18.6 minutes) that was
estimated at about 28 minutes. CI alone in a fresh clone with an empty home
took 21.6 minutes at commit e8fddf1:

============================================ =======
Part                                         Minutes
============================================ =======
function checks (beside the flow part)       5.1
model check                                  1.0
cell list and failing cases                  0.4
synthesis of the grade                       0.7
placement                                    1.2
sign-off's early check                       4.7
placed checks                                0.7
clock tree, routing, final stages and GDS    2.9
change stage and GDS of 1.5                  0.5
sign-off's slack check of 1.5                6.0
spare-cell check                             0.3
proofs of 1.5 with the bridge synthesis      2.4
1.5 against 1.4                              0.6
flow part in all                             21.5
============================================ =======

CI leaves 1.4's own slack check and proof, the released layouts of 1.0 to
1.3 and the whole sign-offs to ``make`` and ``make signoff``.

Portrait derivative (release 1.6)
=================================

Release 1.6 carries the function of release 1.5 to a second SoC, where the
block sits in a slot taller than it is wide, with the depth engine above it
and the occlusion stage below. The core clock is the specification's 1.35
GHz (740.7 ps), and REVISION reads 0x106. It is a new synthesis and a new
layout: outline, macro places, power grid, pins and clock trees are laid
out anew for the portrait outline, and it is a hard block of its own, not a
drop-in for 1.0 to 1.5. The second SoC's slot replaces the outline target of
1.0 to 1.5 (1.3:1 wide, depth in on the west, depth out on the east, AHB and
scan on the south): the die is 1.3 times as tall as it is wide, depth enters
on the north edge and leaves on the south edge, and AHB and scan use the
west edge. Every other limit is that of the 1.35 GHz part, with the die's
height over its width held from 1.29 to 1.31.

The RTL is that of 1.5 (1.0 with the patches of 1.1, 1.3, 1.4 and 1.5) with
one more patch for the REVISION constant. Synthesis runs the released script
at 740.7 ps. The layout runs the grade's stages with the portrait floorplan,
a power grid setting and a spare stage of its own, under 1.2's layout
constraints, which hold the depth inputs 160 ps inside their budget.

Outline
-------

Synthesis at 740.7 ps gives 75,859 standard cells of 11,056.3 um2 (their
LEF area). With the 16 SRAMs at 702.24 um2 each, 22,292.1 um2 must be 63% of
the core, so the core needs 35,384 um2. The floorplan script solves for a
die of width W and height 1.3 W around that core with its 2.16 um margins,
(W - 4.32)(1.3 W - 4.32) = 35,384, which gives W = 168.80 um. The core is
then rounded to whole sites and rows.

============================== ====================================================
Step                           Result
============================== ====================================================
synthesised cells              75,859 cells, 11,056.3 um2
SRAM budget                    16 x 702.24 = 11,235.8 um2
core at 63%                    35,384 um2
core, whole sites and rows     164.484 x 215.190 um (3,046 sites, 797 rows)
die                            168.804 x 219.510 um, height to width 1.3004
starting utilisation           62.98%
============================== ====================================================

The ratio is held on the die, because a core at exactly 1.30 gives a die of
1.292 once the margins are added on all four sides.

Data flow and placement
-----------------------

Pixels enter at the north edge and leave at the south edge, so the plan
stacks the units in that order: the input buffer and input stage below the
north pins, back-projection and the line buffer's twelve SRAMs in the north
corners, the window and the lane down the middle (covariance, plane fit,
classifier, with cluster-and-snap beside them), the ray grid in the south-
east corner, and the output stage above the south pins. The register port
takes its pins on the west edge, below the north-west SRAM block, and loads
the grid from there. The table gives where the final layout has each unit.

================================ ======== ========== ==================
Unit                             Cells    Area (um2) Centre (um)
================================ ======== ========== ==================
input buffer                     70       25         (88, 207)
input stage                      1,017    156        (91, 142)
back-projection                  2,238    335        (139, 189)
line buffer                      7,328    1,558      (93, 162)
lane: covariance                 19,994   2,987      (70, 159)
lane: plane fit                  12,300   1,802      (24, 58)
lane: classifier                 11,019   1,648      (58, 36)
lane: cluster and snap           5,442    843        (107, 103)
ray interpolator                 4,880    852        (139, 61)
register port                    1,571    292        (81, 64)
output stage                     3,871    1,030      (98, 27)
================================ ======== ========== ==================

The plane fit takes the open west side below the north-west block and the
classifier sits between it and the output stage. In 1.5 the classifier's
arithmetic (9,576 cells around (25, 112)) stood beside the plane fit at the
west, while its last stage (376 cells: the five-deep delay pipes of depth
and snapped depth, the output depth and class registers and their select)
stood beside the output stage at the east, about 180 um away. Three
connections joined the two groups, all of them the merged flag, which
crossed the die through a chain of repair buffers. The flag leaves the
classifier's compare registers as ``_06917_`` and crosses through
``rebuffer5429`` and ``rebuffer5430`` (nets ``net5429`` and ``net5430``) to
the output registers, about 198 um away, with +88.7 ps at SS (OpenROAD on
each layout's own extraction). In 1.6 the
classifier is one group: 90% of its cells lie within 52 x 79 um, and its
last stage is 45 um from its centre, beside the output stage. The compare
registers are about 51 um from the output registers, and the flag path has
+94.9 ps at SS.

SRAM blocks
-----------

The SRAMs are 16.72 x 42.0 um with every pin on one vertical edge on M4.
They stand in facing pairs, a mirrored macro (pins east), a 14 um channel
for the interface registers and their hold buffers, and an unmirrored macro
(pins west). Pairs stack into blocks flush with a corner of the core, 0.96
um apart, because abutted pairs left the router no legal M4 access to the
pins at the meeting corners (12 spacing faults in the first trial).

=========== =================================================== ============
Block       Pairs from the core edge inward                      Size (um)
=========== =================================================== ============
north-west  row set 0 banks 0 and 1, row set 0 banks 2 and 3,    47.4 x 127.9
            row set 2 banks 0 and 1
north-east  row set 1 banks 0 and 1, row set 1 banks 2 and 3,    47.4 x 127.9
            row set 2 banks 2 and 3
south-east  grid banks 0 and 1, grid banks 2 and 3               47.4 x 85.0
=========== =================================================== ============

The west edge is free of SRAMs from 2.16 to 89.42 um, where the register
port's pins enter. Rows are cut 0.5 um beside a macro and 0.6 um above and
below it, because at 0.5 um the rails next to the blocks met the ends of
the M5 straps and got no via.

The rows left after the cuts hold 23,376 um2, of which taps take 154 um2.
The table gives the standard-cell area that each region holds in the final
layout, with fill, taps and decaps left out.

=========================== ============ ============ ========
Region                      Rows (um2)   Cells (um2)  Density
=========================== ============ ============ ========
middle band (x 49.6 to      14,784       8,259        56%
119.2 um)
west side below the north-  4,116        2,199        53%
west block
north-west channel          1,659        960          58%
north-east channel          1,659        971          59%
south-east channel (grid)   1,102        631          57%
=========================== ============ ============ ========

Placement density
-----------------

The placer's density of 0.68 is a target over cells padded by one site on
each side, not a cell density. At first placement the design has 75,000
cells of 11,830 um2 (scan flops swapped in, clock gates merged), or 14,017
um2 padded, over 23,222 um2 of rows less taps, which is 0.60 spread evenly.
The target leaves the placer room to pack the lane's cones. After placement
with port buffers, spares and repair it is 14,800 um2 padded (0.64).

Pins
----

Each port group keeps the order that 1.5 gives it, turned with the block a
quarter clockwise. The 1.5 west edge (depth in, by rising y) becomes the
north edge (by rising x), the 1.5 east edge (depth out) the south edge, and
the 1.5 south edge (register port, scan, clocks and resets, by rising x) the
west edge from north to south. 1.5 spaces its pins at 0.096 um at the
closest, on M4 on the side edges and M5 on the south edge. 1.6 places them
at 0.192 um (four tracks) on M5 on the north and south edges and on M4 on
the west edge, each group centred on its edge or on the west opening.

======= ====== ========== ============= ============= ====================
Edge    Pins   Layer      Length needed Length used   Edge (free length)
                          at 0.096 um   at 0.192 um
======= ====== ========== ============= ============= ====================
north   68     M5         6.4 um        12.9 um       168.8 um
south   76     M5         7.2 um        14.4 um       168.8 um
west    125    M4         11.9 um       23.8 um       219.5 um (87.3 um)
======= ====== ========== ============= ============= ====================

The supply pins are the M9 straps, as in 1.0 to 1.5.

Power grid
----------

The grid is 1.0's with one change: M5 straps at 2.7 um instead of 5.4 um.
M1 carries the followpins, and straps run on M5 (0.12 um at 2.7 um), M6
(0.288 um at 10.8 um) and M7 (0.544 um at 10.8 um), with M8 and M9 at 1.6 um
and 10.8 um. Each macro has its own M5 straps at 2.88 um, joined to its M4
supply stripes and to the core grid's M6. Signals use M2 to M7.

The drops of the block and of the SoC's grid above its M9 pins add, so the
block takes at most 1% of the specification's 3% on each rail and leaves 2%
to the SoC. Sign-off measures the block with ideal supplies at its M9 pins
and holds it to the whole 3%, so the 1% share is read from its figure
(0.58% on VDD and 0.49% on VSS on the final layout).

In the portrait floorplan the ray interpolator crowds the grid block's
channel, and the channel's rows end up to 5 um from the last M5 strap at
5.4 um. The layout tool's placed estimate, with each SRAM at its Liberty
power plus 1.5 mW and no workload activity, read 5.9% on VDD and 4.7% on
VSS at the channel's west end. With M5 at 2.7 um it reads 2.9% and 2.3%.
That estimate is only used to compare floorplans. It has read several
times sign-off's figure on every layout so far.

Clock trees
-----------

``clk`` enters on the west edge at y = 36.6 um and ``hclk`` at y = 48.3 um,
in the 1.5 order. The core clock's root gates and the registers that drive
their enables are held in a box at the die centre, as in 1.0, so every gated
branch starts from one short trunk. The tree uses LVT buffers from BUFx4 to
BUFx16f with a BUFx24 root, and each macro stays behind its own clock gate.
``hclk`` serves only the register port and its spare flops. On sign-off's
extraction the final tree has a mean arrival at the registers of 282.4 ps on
``clk`` and 129.6 ps on ``hclk`` at SS (175.8 and 80.5 ps at FF). The
project's clock-tree slew check reads every pin of both trees at both
corners and modes on the final layout, against 74 ps (a tenth of the core
period). The worst is 66.1 ps at SS.

Depth inputs
------------

The depth inputs arrive 270 ps after the clock and need at least 150 ps of
setup slack at SS. Their pins are in the middle of the north edge, with the
input buffer's data registers below them. The worst path is not a data bit
but ``s_axis_tvalid`` into the buffer's ready register, through seven to
nine cells of the acceptance logic, and that register is placed beside the
input stage, about 80 um below the pins. The first trial's layout took
1.0's layout constraints, which time the depth inputs at their bare 270 ps,
and gave +119.0 ps there on sign-off's extraction. The 1.6 layout takes
1.2's constraints instead, which raise the depth inputs' input delay by 160
ps for every repair of the layout (150 ps and 10 ps for the difference
between the layout tool's extraction and sign-off's), as 1.2 and 1.4 did.
The depth-input check then reads +189.9 ps on sign-off's extraction.

Wire length
-----------

The global router gives 663.5 mm for the final layout, against 649.6 mm for
1.3. The difference is the 1.4 RTL change, the 824 spare cells
and their tie nets, and the longer trunk from the west clock pin.

Spare cells
-----------

About 1% of the placed standard cells are spares, in the mix of 1.4, in
52 clusters on a 25 um grid: 140 INVx2, 52 BUFx2, 104 NAND2, 104 NOR2, 52
AOI21, 52 OAI21, 36 AOI22, 36 OAI22, 52 XOR2 and 88 SDFHx1, with a tie-low
and a tie-high cell in each cluster, and the two spare clock gates with
their ties below. 824 cells in all, 1.04% of the 78,968 standard cells that
are placed when the spares go in (0.96% of the final 85,602). The three clusters nearest the register port take
their flops on ``hclk`` (5 flops) and the rest on ``clk`` (83 flops).

Each clock's spare flops hang behind a spare clock gate (ICGx1) whose enable
and test enable are tied low, so the gated trees hold still until a metal
change opens a gate. That saves the spare flops' clock power, about 0.4 mW
in 1.4. The spare flops stay out of the scan chains, with their scan and
data inputs tied low, so the closed gate changes nothing in shift or
capture. The timers see the tied enable: the layout tool's timer and
OpenROAD's find no clock edge behind the closed gates, and sign-off's
timing lists no spare flop pin among its endpoints. No data path ends at a
spare flop, whose inputs are tied, so no check is lost, but the gated
branches are not timed until a change opens them. The change's own
sign-off then times them.

A later change opens a gate by moving its enable off the tie net, and it
uses a flop by moving its data input, while the clock pin stays on the gated
net. The change stage of 1.5 handles only combinational spares, so an
extended copy of it serves 1.6, with a register line in the change list.
A test list adds one ``hclk`` register on a spare flop behind the opened
gate. ``make signoff`` applies it to a copy of the final database, runs
sign-off's routing, LVS, slack and clock checks on the result, which time
the opened branch, and proves that layout against the netlist that the
list gives. The same list with the enable left tied must fail that proof.

Trials
------

The floorplan was judged at placement, with scan flops, clock gates,
OCV and uncertainty, at SS, on the layout tool's estimates. Wire length is
the report stage's global route of the placed design, and the IR figures are
the placed estimate with each SRAM at its Liberty power plus 1.5 mW.

==================================== ======== ========= ========= ============
Trial                                Placed   Cell area Wire      IR VDD / VSS
                                     setup    (um2)     (mm)      estimate
==================================== ======== ========= ========= ============
corner blocks (grid NW, row sets     +22.4    12,511    660.4     5.4% / 2.5%
NE, SE, SW), waist at mid-height
as above, grid and row set 2         +29.5    12,727    665.7     4.1% / 2.4%
swapped
line buffer in the north corners,    +20.8    12,612    652.2     1.8% / 1.9%
grid split SW and SE
as above, output stage held to       -87.5    12,591    664.8     5.5% / 2.6%
the south edge
line buffer in the north corners,    +21.7    12,624    638.6     5.9% / 4.7%
grid in the south-east
as above, M5 at 2.7 um (kept)        +21.3    12,624    639.5     2.9% / 2.3%
==================================== ======== ========= ========= ============

The corner blocks with a waist routed clean at +17.7 ps setup and +7.2 ps
hold at FF (the layout tool's extraction), but they spread the line buffer
over three corners and left the lane's data flow going north and south
twice. The grid split between two south corners kept the ray interpolator's
reads 100 um apart, and holding the output stage to the south edge then
pushed that interpolator aside: its column FIFO missed by 87.5 ps. The
kept floorplan gives the shortest wire, 3.3% under the corner blocks, and
routed clean at +21.8 ps setup and +9.4 ps hold at FF in the layout tool's
extraction under 1.0's layout constraints, and at +15.1 ps and +9.1 ps
under 1.2's, which the final layout takes for the depth inputs. Sign-off
gives the final layout +20.6 ps of setup and +8.9 ps of hold.

Timing plan
-----------

The lane's arithmetic is that of 1.4, which closed at 689.6 ps, so at 740.7
ps it has about 50 ps to spare and the floorplan mainly sets the wire
between units. Most SRAM reads are captured in registers in the SRAM's
channel. The exception is the lowest pair of the north-east block (row set
2, banks 2 and 3), whose channel takes most of the ray interpolator's queue
registers, so that 82 of its 128 capture registers stand in the middle band
below the block. Their reads still have at least +415 ps. The window
registers feed the covariance from the line buffer's centre at (93, 162),
next to the covariance at (70, 159), and the grid reads reach the ray
interpolator's column FIFO inside the south-east block. Hold is repaired at FF with
whole-drive buffers, with 10 ps of margin after the tree and 3 ps on the
global routes, as in 1.0.

Continuous integration
----------------------

CI keeps 1.6's function checks and its flow through detailed routing, with
sign-off's early check of the placed layout, the floorplan, pin and spare
checks with their failing cases, sign-off's slack check of the routed layout
(which judges negative slack against ``signoff/pending``; the flow itself
does not stop on slack) and the equivalence of the routed netlist with the
RTL. These replace 1.5's routed checks. The minutes come from CI alone in a
fresh clone with an empty home folder at commit f47d630, which passed in
12.7 minutes. Before the work the plan estimated about 20.

=================================================== ========
Part                                                Minutes
=================================================== ========
function: lock, design, bench, coverage, mutants    3.7
flow: reference model check                         0.7
flow: cell list, spare failing case, synthesis,     1.0
floorplan to placement with spare cells
flow: sign-off's early check of the placed layout   2.7
flow: clock tree, routing, fill, ECO, GDS           1.7
flow: abstract, floorplan and pin check and its     2.4
failing cases, spare check and its failing case
flow: sign-off's slack check of the routed layout   3.5
flow: equivalence of the routed layout              0.6
CI in all (the flow part, the longer)               12.7
=================================================== ========

The two parts run side by side at eight threads each. ``make`` and ``make
signoff`` keep everything else: the layouts of 1.0 to 1.5, byte for byte,
the whole 1.6 sign-off with its own checks and the change-stage test, and
the lock and rebuilt checks of the six older configurations.

Hazards
-------

- The port budgets count from the mean clock arrival at the registers, so
  the longer insertion from the west clock pin cancels out at the ports.
  What costs a port path is its register's skew against that mean. On the
  first trial the input buffer's ready register was clocked 42.7 ps before
  the reference, which took that much from the depth inputs' margin.
- The ray interpolator packs into the grid block's channel, where the drop
  is highest. Its rows are the first place to look when the drop moves.
- A spare flop that a change brings into use stands outside the chains, as
  in 1.4, and its gated tree is balanced only by the tree builder's own
  estimate, since the gate is closed when the tree is built.

Correction (release 1.7)
========================

Release 1.7 is release 1.6 with two RTL corrections, for the same SoC. A
start of frame that cuts a frame short now starts the padding in its first
cycle at the head of the input buffer, with the first padding beat entering
in that cycle (section Input stage), so the last output beat of the row
before the cut keeps the 32-cycle bound. The event word of the register
port's handshake has no reset, so ``rst_n`` alone cannot change it while
the port can still take it (sections Event counts and Data words under
reset). REVISION reads 0x107. The frame time and the workload latency are
those of 1.6.

1.7 takes the place of 1.6 in the SoC, so it keeps 1.6's outline, pins and
pin order. The RTL is resynthesised with the released script, and the
layout runs the 1.6 scripts and settings with two additions, the held die of
1.6 (168.804 x 219.510 um) and layout constraints of its own. Synthesis gives 75,600 cells of 11,009.1 um2,
0.4% less than 1.6, and from that the floorplan would have solved a die of
168.642 x 219.240 um. On the held die the starting utilisation is 62.85%.
Sign-off's frozen check holds the ports, pin shapes, pin order and outline
of 1.7 to the 1.6 final layout.

The SoC balanced its clocks to 1.6's mean arrival at the registers, and the
port budgets count from it, so 1.7 is judged as that balance sees it. Each
port class's worst slack, setup at SS and hold at FF, is corrected by its
clock's shift from 1.6 (a later clock takes from input hold and output
setup) and must stay within its budget (``make
correction-check-interface``). The clock trees are built anew and are not
bounded. The first 1.7 layout clocked the register port 10.0 ps later than
1.6 at FF, which left the AHB inputs at -1.9 ps of hold as 1.6's balance
sees them, because their own hold slack was only 8.1 ps. The 1.7 layout
constraints (``correction/flow.sdc``) therefore lower the minimum input
delay of every input on ``hclk`` (AHB and scan chain 16) to -14 ps for all
repairs, so that hold repair gives them 14 ps more than the budget asks.

=================================== ======== ======== ======== ===========
Port class and check                1.6      1.7      shift    corrected
=================================== ======== ======== ======== ===========
depth inputs, setup at SS           189.9    188.5    -11.7    176.8
depth inputs, hold at FF            20.3     19.6     +6.5     26.1
other inputs, setup at SS           47.4     43.6     -11.7    31.9
other inputs, hold at FF            10.1     19.6     -0.8     18.8
outputs, setup at SS                96.5     85.0     +11.7    96.7
outputs, hold at FF                 43.9     37.9     -6.5     31.4
=================================== ======== ======== ======== ===========

Slacks in ps from the two closure reports on sign-off's extraction. The
``clk`` tree of 1.7 clocks the registers 11.7 ps earlier than 1.6's at SS
and 6.5 ps at FF, and ``hclk`` within 1.6 ps. The outputs' hold as 1.6's
balance sees it is 31.4 ps, 12.5 ps less than 1.6 gave, and the budget asks
for 0. The 5 ps bound on that loss that 1.3 kept against 1.1 is not applied
to 1.7, because the SoC's receiver is timed against the budget.

Both corrections are small next to the layout: a few gates in the input
stage's entry logic, and 30 reset terms fewer in the register port. An ECO
on the 1.6 database would have had to rewire the input stage's mode and
entry cones and 30 flops' data inputs through spare cells, so we lay the
design out anew with the scripts that produced 1.6, which run from
synthesis to GDS in three minutes.

The testbench gets one case for each correction, written from the
interface specification. The b2b run also sends frames cut after whole rows
at five widths and checks the row before each cut against the bound and
against the same row of a whole frame. The crossings run first sweeps
``rst_n`` across a frame-start count on its way to the register port and
reads FRAME_COUNT after each pulse. The port alone cannot tell a word taken
as zeros from a word not taken, so the RTL asserts that no word of zeros
reaches the counters. The bench fails on the 1.6 input stage (b2b) and on
the event word with its reset put back (crossings) at LANES 1, 2 and 3
(``make correction-latency-fails``, ``make correction-event-fails``).

CI moves from 1.6 to 1.7 part for part, and passed alone in a fresh clone
in 17.4 minutes at commit 4d53ce7. ``make signoff`` runs the whole
sign-off of 1.7 with its own checks and the rebuilt and lock checks of 1.0
to 1.6, and ``make signoff-older`` runs 1.6 whole with its change-stage
test. That test names nets of the 1.6 layout, so it is not run on 1.7.
