=================================
RTL freeze and a passing sign-off
=================================

The first full pass failed sign-off on the ``rtl`` check alone: 864 write-queue
registers of the line buffer had next states that differ from the RTL. We
fixed that and three smaller RTL faults that the equivalence runs pointed
to, rebuilt the flow from synthesis, and ran the sign-off
command whole four times on the same layout. The RTL is frozen at commit
f09866f.

Cause and fix
=============

At one lane each write queue has one entry, and the RTL pushed at
``queue_level``, which is 1 only when a full queue takes another write. The
RTL ignored that write past the end of the array, while synthesis dropped the
index bit and wrote entry 0. The state is unreachable, but the netlist and the
RTL differed in it. Each entry now compares its own index, so a push past the
end writes nowhere in both.

The equivalence reference writer also listed 41 reads of module signals inside three
functions of the input stage that are not arguments. The continuous
assignments that call them would not be re-evaluated by a simulator that
follows the Verilog standard. One of them had only constant arguments. The
functions now take all they read as arguments. Two reads past the end of an
array that gave unknowns in simulation went too (the output packing array and
the ray column FIFO). The bench passed before the changes and after them,
in Verilator at LANES 1, 2 and 3 and in the four-state simulator.

Synthesis of the new RTL gave 76,879 instances against 75,022 (76,863
standard cells and the 16 SRAMs). Of the growth, 1,482 cells are in the lane,
whose RTL did not change. Each of the four changes synthesised alone added
654 to 1,648 instances, so we read the growth as the timing-driven mapping
taking another path, not as new logic.

With the synthesis hints, the equivalence proof of the synthesised netlist
against the RTL now ends in 46 s on 4 threads. It had found no answer in
about 2,500 s before. The proof reads unknowns of the RTL as don't-care,
because the reference still holds some where an index can pass the end of an
array in unreachable states.

Sign-off
========

The first whole run (``signoff run signoff/teesta_fpf.toml -j 8 --record``, RTL
at f09866f) failed only because the pending row of the fixed item had nothing
left under it::

    FAIL  rtl          7 of 8 items passed, 1860 s
            fail pending/*: nothing fails under the pending row teesta_fpf:rtl: remove the row

With both pending rows removed, ``make signoff`` at commit 64a5fa9 ran the
command and the project's own checks on the same layout. The command gave
SIGNOFF PASS and every own check passed, but the target still printed
``FAILED: signoff``, because it compared the whole verdict line with
``SIGNOFF PASS`` while the command prints the counts after it. With that test
fixed (commit cd5fb4f), a second ``make signoff`` on the same layout ended::

    signoff: SIGNOFF PASS teesta_fpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-cells: PASS (2 s)
    check-vt: PASS (3 s)
    check-floorplan: FLOORPLAN CHECK PASSED (46 s)
    scan-check: SCAN CHECK PASSED (5 s)
    equiv: EQUIVALENCE PROVED (50 s)
    idle-power: IDLE POWER CHECK PASSED (2 s)
    xcheck: X CHECK PASSED (9 s)

After the geometry case grew by six frames (see the record of the review
draws), ``make signoff`` at commit 8ba4fbc ran on the same layout once more
and again gave SIGNOFF PASS with 29 checks, every own check passing, with the
same figures as below.

The idle-power check reused the gate-level power runs of the first
``make signoff``, since the layout had not changed; they read 5.5% (2.729 mW
idle against 49.716 mW of standard-cell power under the workload).

=========================== ============== ============== =====================
Figure                      First pass     This run       Limit or goal
=========================== ============== ============== =====================
setup slack, func SS        +5.9 ps        +22.7 ps       0
hold slack, func FF         +8.5 ps        +6.3 ps        0
hold slack, shift FF        +8.1 ps        +8.5 ps        0
port skew, clk              19 ps          11 ps          37 ps
clock slew, TT              32 ps          35.7 ps        60 ps
static drop, VDD            1.22%          0.86%          3%
power at the workload       82.5 mW        83.4 mW        (macros 36.8 mW)
synthesised cells           75,006         76,863         160,000 (planned 80,000)
placed cells                83,560         85,023
utilisation (final)         69.0%          68.9%
core                        213.8 x 164.7  214.8 x 165.2  1.3:1 at 63%
SLVT share                  11.9%          10.1%          28%
idle power / workload       5.5%           5.5%           15%
frame cycles x lanes        307,868        307,868        310,000
line and branch coverage    99.9%, 98.7%   99.9%, 98.1%   90%
mutants caught              97%, 90%       93%, 90%       85%, 70%
rtl next states proved      n/a            10,762         of 13,656
=========================== ============== ============== =====================

The worst setup path runs from ``s_axis_tvalid`` into the input stage's sample
buffer within the port budget, and the worst hold path from ``ahb_hwdata`` into
the register block at FF. The ``rtl`` check proved all outputs, clocks, resets
and macro inputs, and 10,762 register next states; the other 2,894 points
(products of the back-projection among them) rest on its random runs. Our own
proof, from reset with ``scan_en`` low and the RTL's unknowns as don't-care,
finds the final netlist equal to the RTL at every output and macro pin, by way
of the synthesised netlist.

Mutant survivors were 25, 30, 90 and 97. Number 25 forces a bit of the last
beat number in a comparison that a stored ``WIDTH`` of at least 8 never makes
true, so it changes nothing. Number 30 keeps the line buffer's busy term high,
and 90 and 97 are the survivors of the first pass. The testbench notes explain
why no run can show them.

Not checked here: the DRC deck ran on 75 of the die's 374 windows, as sign-off
samples them, and the SRAMs' timing, power and drop rest on their typical
view. The surviving mutants stay listed in the testbench notes.
