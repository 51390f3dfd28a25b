Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic. At commit
8ddaad8 the testbench caught 26 of 30 and 17 of 20 (the bars are 26 and 14), two were proved
equivalent and replaced, and seven survived. Four of the seven remove the ``scan_en`` gate of an
SRAM enable, so the specification did not yet say what scan shift does to the SRAMs. The
interface page now does, in its section "Scan test", and the testbench checks it. This record
gives that check and the reason why each survivor still survives.

Scan shift and the SRAMs
------------------------

The specification now says that shift holds every SRAM port off, that the table, strips, delay
lines and report queue keep their contents through shift, and that nothing else is kept. It gives
the exit from test mode (``rst_n`` and ``trst_n`` low while ``scan_en`` is still 1, then
``scan_en`` and ``test_mode`` to 0, then the releases). After that exit the table is as loaded,
the registers hold their reset values, and every channel restarts with an empty window.

The ``jtag`` run checks exactly this. It loads the table, starts the engine, and then shifts for
3,093 clk cycles in test mode. During the shift the host sends eight pairs of chirp samples, a
write of ``CONTROL`` to 0 and 128 table writes of zero. The RTL has no chains, so its registers
run on while ``scan_en`` is 1 and drive the table, delay line and strip ports with these
accesses, which only the gates in the wrappers stop. The routed netlist shifts its flops instead.
The run then leaves test mode, expects the restart record of cause 0 and reset registers, reads
IDCODE, and must detect a chirp on channel 7 at its planted arrival (37.0) without loading the
table again::

    after scan shift, table not reloaded: detection chan 7 hop 127 bin 219 dir 0 frac 4 mag 416820 (arrival 37.02), planted at 37.00
    289367.2 ns test jtag: 40 checks, 0 errors, 34147 clk cycles

The run was also simulated on the synthesized and the routed netlists of the signed-off build,
by the sign-off's gatesim check in a copy of the project whose bench held this run alone. It
passed from three random starts and from all ones on both (8 of 8). On the routed netlist the
report bus carried chain data during the shift, so the chains did shift there.

The fault ``tests/cases/faults/table_shift_write.patch`` removes the gate from the functional
enable of the single-port 512x32 wrapper, which holds the table and the delay lines. With it the
run fails::

    ERROR:  457745.6 ns no detection after scan shift, table not reloaded
    BENCH FAIL

The sign-off configuration lists this fault, so its faults check plants it in every full run. Run
alone (``--only faults``), that check passed, 1 of 1.

Why the survivors survive
-------------------------

None of the seven changes a pin or a register that the specification describes, under any input
sequence that it allows. This is reasoned from the RTL and not proved. The sign-off's own
equivalence proofs did not settle them.

======= ================================ =============================================================
Mutant  Change                           Reason
======= ================================ =============================================================
9       Strip 3 port A BIST enable not   Differs only while ``scan_en`` is 1 during a BIST march of
        gated by ``scan_en``             strip 3. In the chip ``scan_en`` drives the scan enable of
                                         all 9,436 scan flops whatever ``test_mode`` is, so a BIST
                                         run under shift is abandoned, as the specification says.
                                         Only the strip's contents remain, and after the exit's
                                         ``rst_n`` every pass starts from zero bins.
20      Report queue BIST enable set     The queue's BIST port is enabled in every cycle of a BIST
        whenever ``scan_en`` is 0        run, so the marches of groups 1 to 3 also write the queue.
                                         Group 4 begins by writing every word of the queue, and the
                                         functional side never reads an entry that it has not
                                         written since the last flush or ``rst_n``.
21      Delay line 0 functional enable   Differs only while ``scan_en`` is 1. The delay line is then
        not gated by ``scan_en``         written by chain data in the chip, and after the exit's
                                         ``rst_n`` its oldest pairs count as zero until 128 new pairs
                                         are written.
97      Strip 4 port B enable not gated  As 21, for a bin strip: after ``rst_n`` the first pass of
        by ``scan_en``                   every channel uses zero bins and writes all 256.
7       Stage 1 of the TAP's done        The stage keeps its old value through ``trst_n`` until the
        synchronizer not reset by        first rising edge of ``tck``, and then takes stage 0, which
        ``trst_n``                       was reset. BIST_STATUS is captured at the 13th rising edge
                                         after the release at the earliest, because the instruction
                                         register must first be loaded.
90      Strip 1 port A address select    At two lanes the address does not depend on the lane, so
        inverted                         the address changes only in cycles in which strip 1's port A
                                         is disabled.
100     Sample link writes in the        The word of the first ``smp_clk`` edge after the core side
        ``smp_clk`` edge after the core  enters reset is written into the FIFO. The write pointer
        side enters reset                returns to 0 at the next edge, and the read side stays
                                         closed until the write side opens again, so the entry is
                                         written again before any read. The word is lost, as the
                                         specification requires of a word that arrives in reset.
======= ================================ =============================================================

Survivors 9, 20, 21 and 97 could only be shown with a test that depends on what the logic does
while ``scan_en`` is 1. That differs between the RTL, where the registers run on, and the routed
netlist, where they shift, and the sign-off repeats every run on both. The table is the one SRAM
that is read after ``rst_n`` before it is written, so it is the one whose gate a test at the pins
can show, and the ``jtag`` run does. Its BIST port gate is not shown, because a BIST run would
have to reach group 3 during the shift, which takes over 20,000 cycles of the bench's time budget.

Figures
-------

Both mutant figures come from ``signoff run`` with ``--only lock,design,bench,coverage,mutants``,
at 8ddaad8 and at e9f4bd0. Every run passed with no mutant on, and coverage passed (3 of 3) both
times.

=================================== ======================= =======================
Figure                              Before (8ddaad8)        After (e9f4bd0)
=================================== ======================= =======================
Mutants caught, all modules         26 of 30                26 of 30
Mutants caught, control logic       17 of 20                17 of 20
Survivors                           7, 9, 20, 21, 90, 97,   unchanged
                                    100
``jtag`` run                        4,749 clk cycles,       34,147 clk cycles,
                                    0.05 s                  0.31 to 0.48 s
All 12 bench runs in Verilator      39.9 s                  35.4 to 38.3 s
=================================== ======================= =======================

The bench times are the sums of the runs' wall times, three runs at a time on one core each, on a
shared machine, so they move by a few seconds with its load. The sign-off's bench check noted
42 s for the runs before the change, and gave no note of going over 40 s after it. The change
itself adds 0.3 to 0.4 s, and the budget stays tight.
