Sign-off runs
=============

The whole sign-off was first run twice on routed layouts with the pad ring, seal ring and fill.
The first run (``sign-off 249463b``) read a saved copy of the layout flow's results. The second
(``sign-off 4e4adb1``) read the build of a fresh checkout of commit 4e4adb1 (``make gds``, 13
minutes on seven threads). Two constraint and configuration commits followed, and the checks
that they touch were run again on the same layout (``sign-off 1e3af4e``, ``--only
rtl,slack,exceptions,constrained,sdc``). Whole runs of ``make signoff`` came next, and the last
of them, ``sign-off 6965aa8``, passed.

What the first run found
------------------------

The first run stopped in seven checks on one netlist fault and failed one layout check:

::

    ERROR rtl      yosys exited with 1: ERROR: Cannot add cell `\report_clock' because a
                   signal with the same name was already created
    FAIL  parasitics  15 of 71014 loaded nets have no or partial parasitics: report_clock,
                   report_clock_leaf_0, ..., sram_clock_0 and 10 more
    FAIL  routing  top_layer: 65 nets above Metal5: clk on TopMetal2 at 990.000 2375.000 um ...

The clock-tree hook named each buffer that it places by hand after the net it drives, and the
sign-off's netlist reader refuses a cell and a net of one name. The same names confused the
parasitics of those 15 nets. The buffers now carry a ``_buffer`` suffix. The 65 signal ports
sat on TopMetal2 at their bond pads, which the routing limit of Metal5 counts as signal metal
above Metal5. The bond pads carry every metal from Metal2 up, so the ports now sit on their
Metal5 shapes. In a fresh checkout ``make gds`` also stopped for want of the placed database,
which the route rules now build first.

What the second run found
-------------------------

Every check passed but three, slack, rtl and drc (``SIGNOFF FAIL``, 26 passed, after 84 minutes):

::

    FAIL  slack  setup/capture/slow_1p08V_125C: -1.474 ns (at least 0), rst_n to
                 u_core.u_cfg.table_discards[15]$_DFFE_PN0P_/D; 1067 of 20078 endpoints miss
    FAIL  rtl    14 of 9465 registers' next states differ from the RTL: u_core.u_chirp.parity[0] ...

In test mode the core reset reaches the flops straight from its pin, and the capture mode timed
the raw ``rst_n`` pin through logic that reads the reset as data against one clock period. The
tester holds ``rst_n`` and ``smp_rst_n`` high from the first shift of a pattern to its capture, so
the capture mode now holds them by case analysis, and the specification's tester sequence says
so. The chirp generator keeps a pair parity for each channel that equals bit 0 of its frequency
count from reset on, and synthesis keeps one register for both. The project's equivalence run
proves the placed netlist equal to the RTL with those registers free, so they are listed under
``[[retimed]]``. The duplicate register is left in the RTL, which is frozen.

The DRC decks found GatPoly fill within 1.1 um of the seal ring's Activ all round the die
(GFil.d, 1,904 markers), because the fill script kept clear of cells by their outlines and the
seal ring's outline is the whole die. The script now reads the seal ring's own shapes. A check
of the fill bars against the drawn layers within 150 um of the die edge read 1,904 before the
change and 0 after, on the GDS of this run. The GDS has not been streamed and checked again by
the sign-off. Two 800 um windows in the east band hold 24.3% and 23.3% of Metal2 against 25%
(M2Fil.h), which is still open. The extra rules found the GatPoly fill bars crossing the Activ
fill squares without the 0.18 um end cap (GFil.j, 9,616 markers), which is not mended. The kit's bond pads against their I/O cells give Pad.fR markers
(987), which the sign-off notes and does not count.

============================================ ================ ================
Check                                        sign-off 4e4adb1 sign-off 1e3af4e
============================================ ================ ================
slack (78 items, four modes, three corners)  77 passed        78 passed
rtl                                          5 of 6 passed    6 of 6 passed
setup slack, worst of all modes (ns)         -1.474           +0.255
hold slack, worst of all modes (ns)          --               +0.072
============================================ ================ ================

Whole runs of make signoff
--------------------------

``make signoff`` was then run as one command in fresh checkouts with an empty ``HOME``: it builds
the netlist and the GDS, runs the whole sign-off and then the project's own checks of the final
layout. Both runs shared the machine and took under two hours each, most of it in the DRC
decks.

``sign-off 1dc8224`` rebuilt the layout of the first run with the capture fix. It failed only
drc and record. GFil.d read no marker, so its pending row had to go, while GFil.j (9,612
markers) and M2Fil.h (one window, centred at 2,000 and 1,200 um) stood as listed.
record failed because ``runs/signoff.csv`` had no row yet::

    FAIL  drc          3 of 6 items passed, 5287 s
            fail pending/rule/GFil.d: nothing fails under the pending row courser_chip:drc:rule/GFil.d: remove the row
            fail rule/GFil.j: 9612 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18' at (2690.73, 2433.62) ...
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 1200.00) in courser_chip
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL courser_chip (not signed off): 28 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, faults

The fill was then redrawn (routing record, section GDS). ``sign-off 2face14`` built the same
routed layout with the new fill, and its DRC found nothing under any of the three rows::

    FAIL  drc          3 of 6 items passed, 4998 s
            fail pending/rule/GFil.d: nothing fails under the pending row courser_chip:drc:rule/GFil.d: remove the row
            fail pending/rule/GFil.j: nothing fails under the pending row courser_chip:drc:rule/GFil.j: remove the row
            fail pending/rule/M2Fil.h: nothing fails under the pending row courser_chip:drc:rule/M2Fil.h: remove the row
    ERROR record       0 of 1 items passed, 0 s

The rows were removed. In both runs the own checks that ``make signoff`` then ran passed: the
chain check and shift of the routed netlist (8 chains, 1,179 to 1,180 flops, 3 lockup latches),
the four-state simulation of the routed netlist, and the drop in the scan-shift and BIST
workloads. The capture simulation, the floorplan check and the clock check joined the target
after these runs.

=================================== ================= ================= ==================
Check or figure                     sign-off 1dc8224  sign-off 2face14  Limit
=================================== ================= ================= ==================
Checks passed                       28                28
Failed                              drc, record       drc (rows only),
                                                      record
Setup slack, all modes (ns)         +0.321            +0.321            0 or more
Hold slack, all modes (ns)          +0.075            +0.075            0 or more
Functional power (mW)               98.84             98.84
Static drop, functional             passed            passed            1.6%
DRC markers counted                 9,612 + 1 window  0
LVS                                 25 of 25          25 of 25
Scan-shift drop, VDD (estimate)     1.400%            1.400%            1.6%
Scan shift at 1.25 times, VDD       1.750%            1.750%            2.0%
BIST drop, VDD (estimate)           0.524%            0.524%            1.6%
Wall time                           1 h 52 min        1 h 49 min
=================================== ================= ================= ==================

The signed-off run
------------------

Three changes followed: the SRAM clock trim after detailed routing (routing record, section SRAM
clock trim), the clock check, the capture simulation and the floorplan check among the own
checks of ``make signoff``, and the testbench's shared SRAM model and hookups. The pending rows
were removed. ``make signoff SIGNOFF_FLAGS=--record`` was then run in a fresh checkout of commit
6965aa8 with an empty ``HOME`` (``sign-off 6965aa8``, 1 hour 50 minutes for the whole command,
of which DRC took 84 minutes)::

    PASS  slack        78 of 78 items passed, 272 s
    PASS  clocks       44 of 44 items passed, 651 s
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  lvs          25 of 25 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 5059 s
            note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=98.858 period_ns=8.474 setup_slack_ns=0.16109 hold_slack_ns=0.076811 timed_endpoints=83224 ...
    SIGNOFF PASS courser_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that followed in the same command::

    check_floorplan: PASS utilization: 54.0% without the scan twins, 61.4% as placed, 52% +- 4 wanted
    SCAN PASS: 8 chains shifted end to end
    CAPTURE PASS: 900 patterns, 9436 flops each, 707985 captured changes, no mismatch
    xsim: 27187 pin checks through clk cycle 13580, 0 with unknown pins
    PASS shift VDD drop 1.400% against 1.60%
    PASS shift at 1.25 times its load VDD drop 1.750% against 2.00%
    PASS bist VDD drop 0.524% against 1.60%
    clk: 9187 registers, insertion delay 2.070 to 2.301 ns, mean 2.202 ns, skew 0.231 ns
    CLOCK PASS: every check passed
    signoff: the sign-off and every own check passed

``make handoff`` on the same build then wrote every hand-off view, each timing view in a session of
its own corner, and read them all back::

    handoff: timing view of fast_1p32V_m40C written
    handoff-check: fast_1p32V_m40C view with 69 pins
    handoff-check: all views read
    handoff-check: 0 warnings on unread SPEF or SDC entries

``runs/signoff.csv`` is the file that this run wrote with ``--record``, and later runs compare
their figures with it. The worst setup path now starts at strip 0's SRAM (+0.161 ns), since the
trim clocks it 0.17 ns later than before. The functional drop is 0.587% on VDD and 0.550% on
VSS.

Release attempt at 5c6e384
--------------------------

The review cases T1 to T6 changed the RTL in three units (``delay_line``, ``hop_sched``,
``jtag_tap``). The layout was built again, and ``make signoff`` with ``SIGNOFF_FLAGS="--release
--record"`` was run in a fresh checkout of commit 5c6e384 with an empty ``HOME``. The layout and
GDS came out byte for byte as in a trial build of the same RTL (routed DEF 9e53959ad646). The
sign-off itself stopped before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It renews ``runs/signoff.csv`` only in a run without ``--release``, and a release compares its
figures with that file, which still holds those of 6965aa8. The own checks that followed in the
same command passed, except drop, current-check and clock-check, which need the sign-off's
parasitics and so failed::

    check_floorplan: PASS utilization: 54.0% without the scan twins, 61.4% as placed, 52% +- 4 wanted
    CAPTURE PASS: 900 patterns, 9461 flops each, 713347 captured changes, no mismatch
    xsim: 26527 pin checks through clk cycle 13250, 0 with unknown pins
    PINOUT PASS
    TAP REPLAY PASS: 2783 cycles, 147 tdo bits compared, none wrong
    SCAN REPLAY PASS: 2366 cycles, 9467 scan_out bits compared, none wrong
    own-checks: failed: drop current-check clock-check

``make handoff`` then wrote and read back every view. A sign-off of the same build with every
check but DRC, LVS and the record followed (``partial sign-off 5c6e384``, 21 minutes)::

    PASS  slack        78 of 78 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  faults       1 of 1 items passed, 183 s
    figures: ... synth_cells=61874 ... power_mw=101.32 ... setup_slack_ns=0.0644 hold_slack_ns=0.009587 ...
    SIGNOFF PARTIAL courser_chip (not signed off): 28 passed; not run: frozen, drc, lvs, rebuilt, levels, record

Nothing failed in it. Hold fell from +0.077 to +0.010 ns and setup from +0.161 to +0.064 ns. The
drop is 0.586% on VDD and 0.579% on VSS. Not run on this layout: DRC, LVS, the record, and the own
drop, current-density and clock checks. The next work is a whole ``make signoff
SIGNOFF_FLAGS=--record``, its commit of ``runs/signoff.csv``, and then the release run with
``--release`` alone.

Record run 7c4fe0f
------------------

On the layout of 5c6e384 the own clock check had found strip 4 and the report queue clocked
0.274 and 0.243 ns ahead of the registers, below the plan's 0.3 to 0.5 ns. The trim after routing
had measured their lead at the input of a buffer that the tree step hung below each of their
clock buffers. With the trim measuring at the SRAM pins (commit 7c4fe0f), the route stage was run
again on the placement of 5c6e384, whose inputs are unchanged; the routed DEF has SHA-256 prefix
8bbc3256f60c. ``make signoff`` with ``SIGNOFF_FLAGS="--record --only ..."``, naming every check but
DRC and LVS, then passed 28 checks and wrote ``runs/signoff.csv``, which was committed as 4c5849d::

    PASS  slack        78 of 78 items passed, 193 s
    PASS  ir           2 of 2 items passed, 1111 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL courser_chip (not signed off): 28 passed; not applicable: record; not run: frozen, drc, lvs, rebuilt, levels

Setup is +0.064 ns and hold +0.045 ns (+0.010 ns at 5c6e384), and the power 101.3 mW, 2.5% above
the record of 6965aa8. Every own check passed after it, the clock check with strip 4 at 0.401 ns
and the queue at 0.431 ns.

Release run 4c5849d (release 1.0)
---------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 4c5849d with an empty
``build/`` and an empty ``HOME``, followed by ``make handoff`` and ``make handoff-check``; the
whole script took 74 minutes. The routed DEF is the record run's, byte for byte (8bbc3256f60c).
The GDS (0427313f195e) differs from the record run's only in the time stamp of its header, and a
layout comparison of the two found them identical. The sign-off ended::

    PASS  equiv        6 of 6 items passed, 147 s
    PASS  slack        78 of 78 items passed, 168 s
    PASS  routing      6 of 6 items passed, 825 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  lvs          25 of 25 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 1790 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS courser_chip: 31 passed; not applicable: frozen, rebuilt, levels

and the own checks after it::

    CAPTURE PASS: 900 patterns, 9461 flops each, 713347 captured changes, no mismatch
    xsim: 26527 pin checks through clk cycle 13250, 0 with unknown pins
    PASS func at typ, 1.25 times its load, VDD drop 0.732% against 2.00%
    CURRENT PASS
    clock_check: clk: 9211 registers, insertion delay 2.405 to 2.708 ns, mean 2.511 ns, skew 0.304 ns
    CLOCK PASS: every check passed
    TAP REPLAY PASS: 2783 cycles, 147 tdo bits compared, none wrong
    SCAN REPLAY PASS: 2366 cycles, 9467 scan_out bits compared, none wrong
    own-checks: every check passed
    signoff: the sign-off and every own check passed

Its figures: setup +0.064 ns (slow corner, every mode but shift), hold +0.045 ns (fast corner),
power 101.3 mW in the workload, static drop 0.586% on VDD, 61,874 cells from synthesis, 0 DRC
violations, LVS 25 of 25, mutants 26 of 30 and 17 of 20. The bench note said its runs took 52 s
in all, over the 40 s that keeps the gate-level and mutant runs short; the machine was loaded
by other runs at the time. Release 1.0 is commit 4c5849d, which carries no tag.

Figures of the first runs
-------------------------

From ``sign-off 4e4adb1`` unless marked:

=========================================== ===============================================
Figure                                      Value
=========================================== ===============================================
Die, core                                   2,800 x 2,480 um, 3.375 mm2 core
Bench runs, on RTL and both netlists        12 runs, 17 items; gatesim 24 of 24
Coverage                                    3 of 3 (lines 99.7%, branches 99.0% in the
                                            bench's own run)
Mutants                                     26 of 30 and 17 of 20 caught
Functional power, typical corner            98.8 mW
Static drop, VDD, functional workload       0.59% (limit 1.6%)
Clock tree, port registers, electrical      44 of 44, 37 of 37
LVS                                         25 of 25 items
DRC                                         GFil.d 1,904, GFil.j 9,616, M2Fil.h 2 windows
=========================================== ===============================================

The drop in the scan-shift and BIST workloads comes from the project's own script and is
recorded in the drop run record (1.111% and 0.503% at the typical corner, estimates).

Not run or not checked
----------------------

* Seven mutants survive, each reasoned from the RTL and not proved. The mutant survivors record
  (``runs/mutants.rst``) gives the reason for each, and the scan-shift run that was added for the
  four that remove an SRAM's ``scan_en`` gate.
* Antennas on the inputs of the bond pads and output pads are not checked, for want of
  ``ANTENNAGATEAREA`` in their LEF.
* LVS treats the SRAMs, pads, corners, fillers and bond pads as black boxes.

RTL freeze
----------

The full pass called for no change of the RTL: its two failures were a constraint and a register
pairing in the sign-off's comparison. The RTL is therefore frozen at commit cf877ea, the last
commit that changed ``rtl/``. From here on, an RTL change needs a reason from a report, a review
or a failing test, written in its commit.

First layouts of release 1.1
----------------------------

The first layout of the final gated RTL (38 gates, RTL of 083a8bc, flow of b5ff384) was
run through every check but DRC and LVS. It failed two::

    fail synchroniser/u_core.u_link.write_gray: u_core.u_bist.bist_done to
      u_core.u_tap.u_done_sync.u_stage0: stage 1 of 2 ... feeds scan_chain2_lockup2, ...
    fail setup/func/slow_1p08V_125C: -0.032925 ns ..., u_core.u_framer.u_queue.u_macro/A_DOUT[28]
      to u_core.u_framer.prefetch_record[28]$_DFFE_PP_/D

The stitching had left the TAP's done synchronizer's first stage at the end of the TCK run of
chain 2, where it drove the lockup latch. It now keeps every first stage off the end of a clock's
run, as it already did off a chain's end (1d0c31d). The queue's read path into the gated prefetch
register, on long wires behind a 2x buffer, had met setup on the global routes only. Timing
repair now keeps 0.1 ns of setup in hand (50ec58a). The run was stopped there.

On the next layout, crossings passed and setup was +0.126 ns, but one scan input missed hold in
shift mode at the fast corner by 0.029 ns. With a hold margin of 0.15 ns instead of 0.1 (d61c900) it
missed by 0.017 ns:

::

    fail hold/shift/fast_1p32V_m40C: -0.017232 ns (at least 0), scan_in[3] to
      u_core.u_peak.product_lower_re[0][3]$_DFF_P_/SCD; 1 of 18808 endpoints miss

The data path already holds about ten hold buffers, and the capture clock arrives about 0.3 ns later
than in 1.0 with the gates as tree nodes. A delay cell by ECO on the routed database is the
planned fix, and the miss stands in ``signoff/pending`` with its figure.

Record run 1.1
--------------

That layout (DEF prefix 4d157db12c7f) was signed off with ``--record`` and every check but DRC
and LVS (``record run 1.1``), which renewed ``runs/signoff.csv`` in 82d646d::

    PASS  equiv        6 of 6 items passed, 573 s
    PASS  crossings    12 of 12 items passed, 426 s
    FAIL  slack        77 of 78 items passed, 584 s
    PASS  clocks       44 of 44 items passed, 793 s
    PASS  power        5 of 5 items passed, 1292 s
    PASS  ir           2 of 2 items passed, 1536 s
    PASS  gatesim      22 of 22 items passed, 2514 s
    OPEN  mutants      1 of 2 items passed, 2722 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=62412 ... power_mw=65.853 ... setup_slack_ns=0.12637 hold_slack_ns=-0.017232 ...
    SIGNOFF FAIL courser_chip (not signed off): 26 passed; failed: slack; open: mutants; ...

The hold row was added to ``signoff/pending`` after the run had read the list, so the run counts
slack as failed. The own checks on the same layout passed: floorplan (53.9% of the free area
before the scan flops), clock check, enable check, chains and scan shift, four-state run (26,527
checks, none unknown), capture (900 patterns, no mismatch), TAP and chain flush replays, pinout,
drop in every workload and grid current (``runs/drop.rst``, ``runs/clock_gates.rst``).

Release run 82d646d (release 1.1)
---------------------------------

``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make handoff-check`` ran in a fresh
clone of commit 82d646d with an empty ``build/`` and an empty ``HOME``. The routed DEF is the
record run's, byte for byte (4d157db12c7f). The sign-off ended::

    PASS  equiv        6 of 6 items passed, 142 s
    FAIL  slack        77 of 78 items passed, 231 s
    PASS  lvs          25 of 25 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 2240 s
    PASS  gatesim      22 of 22 items passed, 1869 s
    FAIL  mutants      1 of 2 items passed, 1769 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=62412 ... power_mw=65.853 ... setup_slack_ns=0.12637 hold_slack_ns=-0.017232 ...
    SIGNOFF FAIL courser_chip (not signed off): 28 passed; failed: mutants, slack; not applicable: lock, frozen, rebuilt, levels

The two failures are the items of ``signoff/pending``, which a release does not allow: the one
scan input that misses hold by 0.017 ns and the mutant draw of 25 of 30. Every other check passed,
the power goal of 70 mW among them, and every figure lay within 2% of the record. Every own check passed after it (floorplan, chains and scan shift, capture, four-state run,
drop, grid current, clock and enable checks, pinout, TAP and chain flush replays), and ``make
handoff`` and ``make handoff-check`` passed. The whole script took 79 minutes.

Hold repair after routing
-------------------------

The hold miss was mended by a new stage after detailed routing (``flow/route_hold.tcl``, 6c522a2
and c712701), which ``runs/routing.rst`` describes. The routed database before it is unchanged:
written out through the final report, it gives the DEF of release 1.1's first layout byte for
byte (4d157db12c7f). The repair puts one ``sg13g2_buf_1`` (``hold_routed26902``) ahead of the
scan input of ``u_core.u_peak.product_lower_re[0][3]``, and three fill cells make room for it.

A first version of the stage used ``remove_fillers`` to make that room. That command also
removes the decap cells, and the DEF lost 2,794 of them. A sign-off of timing, clocks, routing
and placement on that layout (``sign-off partial 6c522a2``) already gave hold +0.019 ns and
setup +0.120 ns, but the layout was dropped, and the stage now removes only the fill cells
(c712701).

Record run c712701
------------------

The repaired layout (DEF prefix 768558b9764c) was signed off with ``--record`` and every check
but DRC and LVS (``record run c712701``), which renewed ``runs/signoff.csv`` in 2c555be::

    PASS  slack        78 of 78 items passed, 358 s
    PASS  clocks       44 of 44 items passed, 637 s
    PASS  routing      6 of 6 items passed, 1086 s
    PASS  rtl          6 of 6 items passed, 1298 s
    PASS  power        5 of 5 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1586 s
    PASS  gatesim      22 of 22 items passed, 1766 s
    OPEN  mutants      1 of 2 items passed, 1771 s
    figures: ... power_mw=65.853 period_ns=8.474 setup_slack_ns=0.12027 hold_slack_ns=0.019168 ...
    SIGNOFF PARTIAL courser_chip (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, record; not run: drc, lvs

=============================== ==================== ====================
Figure                          record run 1.1       record run c712701
=============================== ==================== ====================
Hold, worst of all modes (ns)   -0.017               +0.019
Setup, worst of all modes (ns)  +0.126               +0.120
Workload power (mW)             65.853               65.853
Cells, synthesized              62,412               62,412
=============================== ==================== ====================

Both worst figures now sit on the same path, ``scan_in[3]`` into the first flop of chain 3:
hold in shift mode at the fast corner, setup in the functional, capture and BIST modes at the
slow corner.

The mutant draw is unchanged, 25 of 30. Its new survivor shows only while ``scan_en`` is high,
when every clock gate opens. The sign-off sets such a mutant aside where ``[[inserted]]`` holds
``scan_en`` at 0, but its analysis gave no verdict on this design, as before with ``patience``
at 4. A trial at 12 did not change the prover's limit and was stopped. (This was read from one
run's log only; the later logs end with a counterexample, as the section Mutant draw tried again
below records.) ``make mutant-proof``
(bd2b79f) proves the decoder's outputs unchanged by the mutant with ``scan_en`` held at 0, from
a start of zeros, in 13.5 minutes, and ``make mutant-proof-fails`` sees the same miter fail on
a fault in the payload sum and on the survivor with ``scan_en`` free::

    mutant-proof: packet checksum survivor, scan_en held at 0
    SBY  6:36:32 [packet_check_held] summary: engine_0 (abc pdr) returned PASS
    SBY  6:36:32 [packet_check_held] DONE (PASS, rc=0)
    mutant-proof-fails: planted
    SBY  6:22:54 [packet_check_planted] DONE (FAIL, rc=0)
    mutant-proof-fails: free
    SBY  6:22:58 [packet_check_free] DONE (FAIL, rc=0)

The row in ``signoff/pending`` now begins with 'tool:' and names the proof that stands in.

Release run 63ed0ca (release 1.1)
---------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 63ed0ca with an empty
``build/`` and an empty ``HOME``, and took 76 minutes with its own checks. The routed DEF is the
record run's, byte for byte (768558b9764c). The sign-off ended::

    PASS  slack        78 of 78 items passed, 233 s
    FAIL  mutants      1 of 2 items passed, 1722 s
    PASS  lvs          25 of 25 items passed, 1754 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  gatesim      22 of 22 items passed, 2020 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=65.853 ... setup_slack_ns=0.12027 hold_slack_ns=0.019168 ...
    SIGNOFF FAIL courser_chip (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The one failure is the 'tool:' row of the mutant draw, which a release does not allow. Every own
check passed after it, with the figures of release 1.1's first layout but for the clock check
(skew 0.317 ns, SRAM leads 0.368 to 0.464 ns) and ``make mutant-proof``, which passed in 13.5
minutes. The script that ran the release stopped after ``make signoff`` failed, so ``make
handoff`` and ``make handoff-check`` were run after it in the same clone, with an empty ``HOME``:
both passed in 99 seconds, with 69 ports in the netlist, the abstract and each timing
view, every SPEF read, and each mode's constraints read with its clocks.

Mutant draw tried again (mutant run 99d070b)
--------------------------------------------

``signoff run signoff/courser_chip.toml --only mutants`` ran again at commit 99d070b with 14
cores, in 404 seconds. The draw and its verdicts are those of the release run: 25 of 30 over all
modules (open), 17 of 20 in control logic, with the same five and three survivors::

    OPEN  mutants      1 of 2 items passed, 404 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The sign-off keeps the log of its set-aside analysis for each survivor in
``mutants/proofs/spread*.log``. For survivor 4 it ends::

    Output 0 of miter "spread" was asserted in frame 73.  Time =     4.78 sec

So the analysis does reach a verdict on this survivor: it finds a difference in frame 73 of its
own model of the chip, and the mutant stays a survivor. The sign-off keeps neither that model nor
the trace, so which difference it found is not known here. The earlier record of the 'tool:' row
said that the analysis gave no verdict within its time limit. Of the logs still on the machine,
one earlier mutant run's ends at the prover's CPU limit, and those of every later run, ``record
run c712701`` and ``release run 63ed0ca`` among them, end with the same counterexample at frame
73; the logs of older runs were not kept. The row in ``signoff/pending`` now says so.

A second trial held the core side of the ``scan_en`` pad at 0 as well (``hold = { scan_en = 0,
"u_pad_scan_en/p2c" = 0 }`` under ``[[inserted]]``), in case the analysis cuts the pad cell out
and leaves the gates' test pins free. It ended in 433 seconds with the same draw and the same
counterexample at frame 73, so the setting was not kept.

``make mutant-proof`` stands as before: with ``scan_en`` held at 0 and from a start of zeros, the
decoder's outputs are the same with and without the mutant, and its model of the clock gate cell
has the function of the kit's model (a latch open while the clock is low on ``GATE`` or ``SCE``,
and an AND with the clock). In the chip, ``scan_en`` high also turns every scan flop to its scan
input, so the hold path of the checksum loads nothing while the gates are forced open. By that
reasoning, which was not proved on the netlist, the survivor can show only in the RTL, which has
no scan multiplexers.

Check run 743b5be
-----------------

The layout scripts were refactored after release 1.1 (3e56301: one SPEF filter and one routed-chip
read for the hold repair and the own timing checks). To show that the refactored flow rebuilds the
released layout, ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make
handoff-check`` ran in a fresh clone of commit 743b5be with an empty ``build/`` and an empty
``HOME``, in 87 minutes for the sign-off with its own checks and 2 minutes for the hand-off. The
routed DEF is byte for byte that of release 1.1 (768558b9764c). The sign-off ended::

    PASS  equiv        6 of 6 items passed, 118 s
    PASS  slack        78 of 78 items passed, 255 s
    FAIL  mutants      1 of 2 items passed, 1763 s
    PASS  gatesim      22 of 22 items passed, 1936 s
    PASS  lvs          25 of 25 items passed, 2141 s
    PASS  drc          3 of 3 items passed, 2224 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=65.853 ... setup_slack_ns=0.12027 hold_slack_ns=0.019168 ...
    SIGNOFF FAIL courser_chip (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels

As in the release run, the one failure is the 'tool:' row of the mutant draw. The lock check was
not applicable there, since that clone had no locked copy beside it; ``signoff lock`` on the
working tree at 99d070b gave ``LOCK PASS`` (47 locked files, none missing or changed). Every own
check passed with release 1.1's figures: chains of 1,182 to 1,183 flops with 3 lockup latches and
0 bits wrong in the shift of the routed netlist, 0 of 26,527 four-state pin checks unknown, drop
0.390% and 0.416% in the functional workload, clock skew 0.317 ns (gated registers 0.201 ns), SRAM
leads 0.368 to 0.464 ns, every gate enable met in every mode and corner, and ``make mutant-proof``.
The hand-off check read every view, with 69 ports and no unread SPEF or SDC entry. The bench note
gave 54 s for all runs.

Record runs of both levels
--------------------------

Release 1.2 adds the ECO level ``courser_chip_eco`` beside ``courser_chip``. Each level was run
with ``--record`` and every check but DRC and LVS, which renewed ``runs/signoff.csv`` in fb3a719.
Release 1.1's level at 5f8e4e7 (``record run 5f8e4e7``) wrote the same 16 figures as ``record run
c712701``::

    OPEN  mutants      1 of 2 items passed
    figures: ... power_mw=65.853 period_ns=8.474 setup_slack_ns=0.12027 hold_slack_ns=0.019168 ...
    SIGNOFF PARTIAL courser_chip (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, record; not run: drc, lvs

The ECO level at 4baa07a (``record run 4baa07a``)::

    PASS  equiv        6 of 6 items passed
    PASS  slack        78 of 78 items passed, 551 s
    PASS  bench        16 of 16 items passed, 581 s
    PASS  gatesim      22 of 22 items passed, 2210 s
    OPEN  mutants      1 of 2 items passed, 2407 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 226 s
    figures: ... synth_cells=62293 ... power_mw=65.857 period_ns=8.474 setup_slack_ns=0.12027 hold_slack_ns=0.019179 ...
    SIGNOFF PARTIAL courser_chip_eco (not signed off): 28 passed; open: mutants; not applicable: rebuilt, levels, record; not run: drc, lvs

Its frozen check found 108 cells added, 47 removed, none moved or resized, and 269 nets routed
again, within the goals of 276 and 464. Both faults were seen: the scan-shift table write and the
status gate without its new term. The bench note gave 77 s for the runs, on a machine that also
ran CI and a GDS fill.

Release run 7e89cf5
-------------------

``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make handoff-check`` ran in a
fresh clone of commit 7e89cf5 with an empty ``build/`` and an empty ``HOME`` (``release run
7e89cf5``). ``make signoff`` rebuilt release 1.1's routed DEF byte for byte (768558b9764c), ran the
ECO on its database (routed DEF 169c1ac0209e, the same as in the working tree), and signed off
both levels. Release 1.1's level ended::

    PASS  equiv        6 of 6 items passed, 123 s
    FAIL  mutants      1 of 2 items passed, 1756 s
    PASS  drc          3 of 3 items passed, 1849 s
    PASS  lvs          25 of 25 items passed, 1961 s
    PASS  gatesim      22 of 22 items passed, 1970 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=65.853 period_ns=8.474 setup_slack_ns=0.12027 hold_slack_ns=0.019168 ...
    SIGNOFF FAIL courser_chip (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels

The ECO level ended::

    PASS  equiv        6 of 6 items passed, 213 s
    PASS  frozen       7 of 7 items passed, 346 s
    FAIL  mutants      1 of 2 items passed, 1986 s
    PASS  drc          3 of 3 items passed, 2022 s
    PASS  gatesim      22 of 22 items passed, 2078 s
    PASS  lvs          25 of 25 items passed, 2115 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 225 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=62293 ... power_mw=65.857 period_ns=8.474 setup_slack_ns=0.12027 ...
    SIGNOFF FAIL courser_chip_eco (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels

At both levels the one failure is the 'tool:' row of the mutant draw (25 of 30), which a release
does not allow open. DRC counted no marker at either level; as before, the 987 Pad.fR markers where
a bond pad meets its I/O cell were noted and not counted, and the kit's extra rules were not run
at this size. The lock check was not applicable in the clone; ``signoff lock`` on the working tree
gave ``LOCK PASS`` with 79 locked files, the RTL and constraints of release 1.1 among them. The bench
notes gave 61 s and 59 s for all runs. Every own check of release 1.1's layout passed, run beside
the ECO level's sign-off, with release 1.1's figures (drop 0.390% and 0.416% in the functional
workload, 0.264% in BIST group 3 at the typical corner, where the BIST dump now counts 28,281
cycles as the RTL does). Every own check of the ECO's layout passed after it: floorplan (53.6%
before the scan flops, 61.0% as placed), chains and shift, capture against release 1.1's routed
netlist (no mismatch, and 160 captured bits differed only at the allowed count registers), the
four-state run (0 of 26,527), drop (0.390% and 0.416% functional, 0.488% and 0.520% at 1.25 times,
0.264% in BIST), grid current, clock arrivals (skew 0.317 ns, SRAM leads in their window), gate
enables (worst setup +0.659 ns, hold +0.358 ns), pinout, both tester replays, and the checksum
proof on the patched decoder. ``make signoff`` took 133 minutes and ended with ``signoff: failed:
sign-off:courser_chip sign-off:courser_chip_eco``, the two mutant draws. ``make handoff`` then
wrote every view from the ECO's layout, and ``make handoff-check`` read them all back: 69 pins in
each timing view, all three SPEF read, each mode's constraints read with its clocks, and no unread
SPEF or SDC entry. The whole run took 135 minutes.

Record run 04cfb44 (release 1.3)
--------------------------------

Release 1.3 is one level again, ``courser_chip``, on the re-spin's layout with spare cells
(``runs/respin.rst``). ``make signoff SIGNOFF_FLAGS=--record`` ran at commit 04cfb44 on the routed
DEF c7ac6ecf5cd4 (``record run 04cfb44``) and renewed ``runs/signoff.csv``; the rows of the ECO
level were then taken out of the file, since that level is part of release 1.2's commit only. It
ended ``SIGNOFF OPEN courser_chip (not signed off): 28 passed; open: mutants``, with DRC (the kit's
extra rules included, 92 minutes), LVS (25 of 25), gatesim (22 of 22), equiv, rtl, structure,
power (66.28 mW) and both faults passed. The mutant draw was 25 of 30 with the same five
survivors, the listed 'tool:' row, tried again as the notes of this sign-off version asked. Every
own check passed after it: floorplan (53.9% before scan flops and spares, 61.8% as placed),
chains and shift, capture against the placed netlist (900 patterns, no mismatch), the four-state
run (0 of 26,527), drop (0.395% and 0.416% functional, 0.493% and 0.520% at 1.25 times, 0.312% in
BIST group 3), grid current, clock arrivals (skew 0.414 ns, SRAM leads 0.371 to 0.493 ns), gate
enables (worst setup +0.513 ns, hold +0.325 ns), pinout, both tester replays (147 of 147 and 9,531
of 9,531 bits), the spare check (21 rules), the spare reach (worst 158.5 um, limit 165 um) and the
checksum proof.

Release run 54a8965 (release 1.3)
---------------------------------

``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make handoff-check`` ran in a
fresh clone of commit 54a8965 with an empty ``build/`` and an empty ``HOME`` (``release run
54a8965``). A first run of the same commands, in another fresh clone, was stopped by a restart of
the machine during the own checks, after its sign-off had ended with the same verdict; the run
was repeated whole, and these are the repeated run's figures. ``make signoff`` built the routed DEF
of ``record run 04cfb44`` byte for byte (c7ac6ecf5cd4) and ended::

    PASS  equiv        6 of 6 items passed, 200 s
    PASS  bench        16 of 16 items passed, 205 s
            note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
    FAIL  mutants      1 of 2 items passed, 1822 s
    PASS  gatesim      22 of 22 items passed, 1920 s
    PASS  lvs          25 of 25 items passed, 2324 s
    PASS  drc          3 of 3 items passed, 2502 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (...)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 132 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=66.28 period_ns=8.474 setup_slack_ns=0.096568 hold_slack_ns=0.058399 ...
    SIGNOFF FAIL courser_chip (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels

The mutant draw failed as its 'tool:' row says (25 of 30, the same five survivors), since a
release allows nothing open. Every own check passed after it, with the record run's figures:
floorplan (53.9% and 61.8%), chains (1,190 to 1,191 flops, 3 lockup latches) and shift (0 bits
wrong), capture (900 patterns, no mismatch), the four-state run, drop (0.395% and 0.416%
functional; shift 33.79 mW at the typical corner; BIST group 3 48.53 mW), grid current, clock
arrivals (clk skew 0.414 ns, SRAM leads 0.371 to 0.493 ns), gate enables, pinout, both tester
replays, the spare check and reach, and the checksum proof. ``make handoff`` wrote every view
from the routed layout, the spare map among them, equal to ``doc/spare_map.csv``, and ``make
handoff-check`` read them all back: 69 pins in each timing view, all three SPEF read, each mode's
constraints read with its clocks, and no unread SPEF or SDC entry. The whole run took 88 minutes.

Record run a8c9bda (release 1.4)
--------------------------------

Release 1.4 signs off two levels again: ``courser_chip``, release 1.3 as it stands, whose record
rows are those of ``record run 04cfb44``, and ``courser_chip_eco``, the metal-only fix on its
routed database. The fix level's rows come from ``signoff run signoff/courser_chip_eco.toml
--record`` with every check but mutants, coverage, gatesim, DRC and LVS, at commit a8c9bda on the
routed DEF 5c872f811e62 (``record run a8c9bda``). Its frozen check failed on an exception list
that named no change, and its cell goal on a figure that counts the three tie-high spares; both
were mended in the configuration and run again (``frozen run 9f0945b``). The record, the mutant
draw and the own checks of the fix are in ``runs/metal_fix.rst``, section Sign-off of the fix.

Release run 9f0945b (release 1.4)
---------------------------------

``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make handoff-check`` ran in a
fresh clone of commit 9f0945b with an empty ``build/`` and an empty ``HOME`` (``release run
9f0945b``). A first such run, of 5b3986b, was stopped by hand during the base layout's routing,
since that commit lacked the fix level's record rows. ``make signoff`` built release 1.3's routed
DEF byte for byte (c7ac6ecf5cd4) and the fix's DEF of ``record run a8c9bda`` (5c872f811e62), and
ended for each level::

    PASS  bench        16 of 16 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 254 s
    FAIL  mutants      1 of 2 items passed, 1867 s
    PASS  gatesim      22 of 22 items passed, 2064 s
    PASS  drc          3 of 3 items passed, 2079 s
    PASS  lvs          25 of 25 items passed, 2142 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL courser_chip (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels

    PASS  bench        17 of 17 items passed, 193 s
            note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        78 of 78 items passed, 308 s
    PASS  frozen       11 of 11 items passed, 374 s
    PASS  coverage     3 of 3 items passed, 398 s
    FAIL  mutants      1 of 2 items passed, 1912 s
    PASS  gatesim      24 of 24 items passed, 2320 s
    PASS  lvs          25 of 25 items passed, 2591 s
    PASS  drc          3 of 3 items passed, 2677 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (...)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 280 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=66.285 period_ns=8.474 setup_slack_ns=0.098158 hold_slack_ns=0.058393 ...
    SIGNOFF FAIL courser_chip_eco (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels

Both mutant draws failed as their 'tool:' rows say (25 of 30 with the same five survivors; 17 of
20 and 15 of 20 in control logic), since a release allows nothing open. Coverage is 99.7% of lines
and 99.0% of branches on both levels. The fix's three planted faults were each caught by the run
that they aim at, ``bist_busy`` among them with ``STATUS`` 0x0002. Every own check of both
layouts passed after them (``own-checks: every check passed`` and ``own-checks-eco: every check
passed``) with the figures of ``record run 04cfb44`` and of ``own-check run 9f0945b``: on the fix's
layout the capture against release 1.3's routed netlist (900 patterns, no mismatch outside the
fix's 18 registers), the four-state run, drop in the three workloads, grid current, clock
arrivals, gate enables, pinout, both tester replays (147 of 147 and 9,531 of 9,531 bits), the
spare check (22 rules, 18 spares in use), the spare reach, the checksum proof on the patched
decoder, and both reset sweeps with no failing point (2,496 and 2,095 points). The ``make
signoff`` target failed, as it must while a sign-off fails. ``make handoff`` wrote every view
from the fix's layout and ``make handoff-check`` read them all back: 69 pins in each timing
view, all three SPEF read, each mode's constraints read with its clocks, and no unread SPEF or SDC
entry. The whole run took 165 minutes.
