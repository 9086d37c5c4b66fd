====================================
ECO of release 1.1: the input buffer
====================================

Release 1.0 left the depth input port unregistered. Its worst class of path
at func SS was input to register (``s_axis_tvalid`` into the input stage's
sample buffer through 11 cells, +22.1 ps), and ``s_axis_tready`` depended on
``s_axis_tuser`` in the same cycle, so the timing models carried an arc from
one to the other that spent both stream budgets (closure record, section
Worst paths by class). Release 1.1 puts a one-beat input buffer at the port
and makes ``s_axis_tready`` a register (the block plan, section Input buffer
(release 1.1)). The change is a functional ECO on the 1.0 routed database.
The 1.0 RTL and scripts stay as they are, and ``make`` still builds the 1.0
database before the ECO starts from it.

The figures below come from the clean checkout of the release run at commit
34d2b03 (``make``, then ``make signoff`` with ``--record``), recorded in the
run record Release 1.1. The slacks by class are the layout tool's, on the
sign-off command's own extraction (``make eco-closure-report`` with
``CLOSURE_PARASITICS=signoff``), against the same report of 1.0 in the
closure record.

Steps
=====

================== =====================================================================
Step               Result
================== =====================================================================
synthesis          75,842 cells for the patched RTL, of which 88 in the input buffer
logic plan         230 changed endpoints, 78 of them new registers and clock gates;
                   874 start cells removed, 1,134 cells added, 151 capture pins
                   moved to the new cones
scan               68 new flops, four or five behind the nearest flop of each of the 16
                   ``clk`` chains, which now hold 835 or 836 flops
clock              10 new clock gates as ``ICGx4`` one level above their leaf, the two
                   other new flops on their nearest leaf
placement          new cells legalised with every start cell locked; 972 cells added
                   or resized by repair; port buffers added on ``s_axis_tlast`` and
                   ``s_axis_tready``
routing            1,907 nets rerouted, 0 router markers
timing ECO         199 hold buffers, 270 nets rerouted, 0 router markers
================== =====================================================================

Before and after
================

=================================== ================= =================
Figure                              1.0 release run   1.1 release run
=================================== ================= =================
standard cells, final               85,023            85,807
cells added, removed                                  1,658 and 874
cells resized, moved                                  0 and 0
nets rerouted                                         3,451
setup, func SS (sign-off)           +22.7 ps          +19.1 ps
hold, func FF (sign-off)            +6.3 ps           +6.3 ps
depth input to register, SS         +22.1 ps          +167.4 ps
all inputs to register, SS          +22.1 ps          +34.3 ps (``m_axis_tready``)
register to output, SS              +105.4 ps         +87.4 ps
input to output, SS                 +27.5 ps          no such path
register to register, SS            +25.6 ps          +18.7 ps
from the reset synchronisers, SS    +105.4 ps         +77.6 ps
latency in the workload, worst run  26, 28 cycles     31, 31 cycles
frame, 640 x 480, one lane          307,868 cycles    308,364 cycles
power at the workload (sign-off)    83.35 mW          83.61 mW
idle against workload std. cells    5.5%              5.5%
static drop, VDD                    0.86%             0.86%
SLVT share                          10.1%             10.4%
=================================== ================= =================

The depth inputs now reach only the buffer's registers and the front-end
gate's enable, through at most eight cells, and the worst of them keeps
167 ps at SS against the goal of 150 ps. The worst input of all is now
``m_axis_tready`` into the output FIFO's level, 34.3 ps, which 1.1 does not
change.

The worst register-to-register path now runs from the plane fit's normal to
the classifier's ``normal_z_square[19]``. On the flow's extraction it kept
50.4 ps in 1.0 and keeps 13.9 ps in 1.1. The placement step's repair was
kept off every released cell, but not off released nets, and on placement
estimates it buffered a net of 33 loads that this path reads: the released
inverter ``rebuffer227`` now drives 4 loads and a new ``BUFx2`` the other 30.
A trial that also held every net without a new cell on it restored the path
to 49.3 ps, but the depth inputs then kept only 99 to 101 ps, under the goal
of 150, with or without a second repair of those paths after routing. The
released 1.1 keeps the first form, whose slacks all meet their limits, and
the trial is not committed.

From the reports
================

Sign-off's ``frozen`` check in the release run::

    PASS  frozen       7 of 7 items passed, 407 s
            note: placement: frozen.except allows 874 changes
            note: clock_tree: frozen.except allows 78 changes

with the figures ``cells_added`` 1658, ``cells_removed`` 874,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 3451. The closure
report of the 1.1 layout, slow corner, func mode, on sign-off's extraction::

    depth input to register (in_depth)
    ----------------------------------
    rank    slack depth  buf  group       startpoint        endpoint
       1    167.4     8    3  clk         s_axis_tvalid     u_input_buffer.ready$_DFF_P_/D
       2    219.1     4    4  clk         s_axis_tdata[59]  u_input_buffer.entry_data[59]$_DFFE_PP_/D

    input port to output port (in_out)
    ----------------------------------
    No paths at either check: no input port reaches an output port (from release 1.1 on).

What decided the steps
======================

Several runs of the ECO failed on the way, each on something the next one
fixed.

- Synthesis maps the new logic at its smallest sizes. Routed as it came, the
  new cones missed setup by 791 ps at SS. The placement step now repairs
  them on placement estimates before routing, with every start cell locked
  and untouchable, so that only the new cells change.
- The entry's flops are clocked through the new clock gates. On a leaf net,
  a gate of the size synthesis gives it added 90 ps at SS, and the stream
  inputs needed up to 78 ps of hold padding. Sized up and one level higher,
  the gates clock their flops with their neighbours. Two and three levels up
  were tried too, and both made the hold padding of the entry's outputs
  worse.
- With that padding left to the timing repair, three to six buffers landed
  on the ``s_axis_tuser`` and ``s_axis_tlast`` trunks, which the path into
  the ready register shares, and that path kept 86 ps of setup. A padded
  branch of three buffers for each entry flop, inserted before the repair,
  took it to 151 ps. A second setup repair with the stream inputs' delay
  raised by 220 ps then gave the margin that routing takes back.
- Sign-off's ``frozen`` check found start cells moved by the released timing
  ECO, which holds unchanged cells only as locked. The 1.1 timing step holds
  every start cell firm, and none moved.
- Sign-off's ``electrical`` check found ``s_axis_tlast`` and
  ``s_axis_tready`` with no port buffer: the old drive of ``s_axis_tready``
  belonged to the removed cone, and repair had taken out the other. The
  placement step now puts one back on any stream port without.
- Sign-off's ``equiv`` check left 219 lane registers undecided against the
  new synthesis netlist, whose arithmetic synthesis had mapped differently
  from the 1.0 layout. The configuration now names the 1.0 synthesis
  netlist with the same plan's cones, which the equivalence checker proved
  equal to the new synthesis register by register.
- The scan step first put the new flops in four chains of 17, which left the
  chains 18 flops apart, and the floorplan check fails above 2. They now go
  four or five to every chain.

Not checked
===========

The ECO rests on the plan's structural rule for what changed, and on the
equivalence proofs and sign-off's ``rtl`` check for whether the result is
right. The new clock gates stand in for leaf buffers by size and place, not
by a balanced tree. The depth-input figure is the layout tool's; the sign-off
command reports no figure by class.
