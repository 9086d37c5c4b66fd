==================================
First full pass and whole sign-off
==================================

The committed RTL at one lane went through synthesis, floorplan, scan,
placement, clock tree, routing, fill, the ECO stage and the GDS merge, and
then through one whole sign-off run with ``--record`` (commit 0c7477b, the
bench and RTL as committed there). The flow from placement to GDS took about
four minutes on 8 threads.

The run ended SIGNOFF FAIL with 27 checks passed and one failed::

    PASS  slack        36 of 36 items passed, 428 s
    PASS  routing      6 of 6 items passed, 1371 s
    PASS  ir           2 of 2 items passed, 2003 s
    PASS  drc          3 of 3 items passed, 2031 s
    PASS  gatesim      22 of 22 items passed, 2045 s
    PASS  mutants      2 of 2 items passed, 2127 s
    FAIL  rtl          5 of 6 items passed, 2230 s
            fail registers: 864 of 13656 registers' next states differ from the RTL:
            u_line_buffer.g_set[0].g_bank[0].queue_address[0][0], ...

Every register that differs is in a write queue of the line buffer. At one
lane each queue has one entry, and the RTL pushes at ``queue_level``, which
can only be 1 in a state where the queue overflows. The RTL ignores a write
past the end of the array, while the netlist maps it onto entry 0. The plan's
bound keeps that state unreachable, and the gate-level runs and the proof of
the final netlist against the synthesised one both pass, so we read this as a
difference in unreachable states only. The fix is to guard the push index in
``fpf_line_buffer``. It is listed in ``signoff/pending`` until it is made.

=========================== ============ =====================================
Figure                      Result       Limit or goal
=========================== ============ =====================================
setup slack, func SS        +5.9 ps      0
hold slack, shift FF        +8.1 ps      0
clock skew, clock slew      31 ps, 32 ps 60 ps slew at typical
port skew                   19 ps        30 ps
static drop                 1.22%        3%
power at the workload       82.5 mW      (macros 36.8 mW)
synthesised cells           75,006       160,000 (planned 80,000)
placed cells                83,560
SLVT share                  11.9%        28%
utilisation (final)         69.0%
frame cycles x lanes        307,868      310,000
latency, max over runs      28           32
line and branch coverage    99.9%, 98.7% 90%
mutants caught              97%, 90%     85%, 70%
router and DRC markers      0, 0         0
=========================== ============ =====================================

The DRC deck ran on 75 of the die's 374 windows, as sign-off samples them.
The SRAMs have a typical view only, so paths through them, their power and
the drop rest on that view and are estimates. The project's own checks passed
on the same layout: scan shift through all 17 chains, no cell outside the
approved list, the four-state reset check, and idle power at 5.5% of the
workload's standard-cell power (measured on the placed layout, so the clock
tree is not in it; a routed development layout read 5.2%). The equivalence
proof of the synthesised netlist against the RTL ended inconclusive, and is
listed in ``signoff/pending``.
