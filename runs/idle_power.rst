==========
Idle power
==========

In idle the block draws 2.729 mW at the typical corner. That is 5.5% of the
49.716 mW that its standard cells draw under the workload, and the limit is
15%. The figures come from the idle-power check of ``make signoff`` in the
clean build of the release run at commit 0eb55f4 (RTL frozen at
f09866f, one lane).

Idle means that the core clock and ``hclk`` run, the registers are
programmed and the ray grid is loaded, and no beat moves on either stream.
Every root clock gate is then closed and the SRAMs see no clock, so what
remains is the free-running logic (reset stages, gate enable registers, lane
counters, ``FRAME_ACTIVE``, the register port), the clock trunk up to the
root gates, and leakage.

Windows
=======

An RTL run of the testbench's workload case (a 640 x 480 frame, source
always valid, sink always ready) gives the times. The case loads the grid,
writes the registers, runs the frame and ends at 239,704.327 ns. The
testbench then keeps both clocks running for 300 more cycles with no
traffic. The windows file of that run reads::

    workload_from_ps 11666499
    idle_from_ps 239728029
    done_ns 239704.327

The workload window starts one frame (307,868 cycles) before the case ends,
which is after the grid load and the register writes. The idle window starts
32 cycles after the case ends, so that the gates have closed, and runs to
the end of the run.

Two gate-level runs of the same case on the final netlist, with the flops
starting at random values, each record switching activity from one window's
start to the end of the run. Both pass the testbench and end the case at
the same time as the RTL run. The workload figures are those of the longer
window with its idle tail taken out in proportion to time.

========== ============================== ==================
Window     Length                         Pins with activity
========== ============================== ==================
workload   228,061.5 ns (307,900 cycles)  334,852 of 337,028
idle       198.4 ns (268 cycles)          334,852 of 337,028
========== ============================== ==================

Power is computed at the typical corner (TT Liberty at 0.70 V and 25 C for
all three thresholds, and the SRAM's typical view), with the functional
constraints and the parasitics extracted from the final layout.

Power by group
==============

The power report separates sequential, combinational, clock and SRAM
instances, with leakage as a column of each. The clock group holds the tree
buffers together with every clock gate. The check also sums the six root
gates on their own. Figures are in mW.

================================= ========== ==========
Group                             Workload   Idle
================================= ========== ==========
clock tree and clock gates        10.423     0.362
of which the six root gates       0.069      0.005
sequential                        20.446     0.135
combinational                     18.848     0.171
SRAMs                             13.338     2.062
total                             63.055     2.729
leakage, of the total             2.193      2.257
standard cells (total less SRAMs) 49.716     0.667
================================= ========== ==========

The check's lines::

    root gates                    0.0693 mW                0.0047 mW
    standard-cell power under the workload 49.716 mW
    idle power, every instance 2.729 mW
    idle / workload standard cells 5.5% (limit 15%)
    IDLE POWER CHECK PASSED

The idle figure counts every instance, SRAMs included, while the workload
figure counts standard cells only. The SRAMs' 2.062 mW in idle is all the
leakage of their Liberty view and makes up 76% of the idle power. The
standard cells alone draw 0.667 mW in idle, 1.3% of their workload power.
Combinational cells in idle draw leakage only. Leakage depends on the
cells' input states, which is why it differs a little between the windows.

These figures come from the check's own runs. The sign-off command's power
figure at the workload (83.4 mW, in the run record RTL freeze and a passing
sign-off) puts 36.8 mW on the SRAMs against 13.3 mW here.

Not checked
===========

The SRAM power rests on its typical view only, and no other corner was run.
The gate-level runs carry no timing, so glitches are not counted. That
lowers the workload figure and, if anything, raises the ratio. The idle
window is 268 cycles, above the check's minimum of 200, and holds no frame
start or register access.
