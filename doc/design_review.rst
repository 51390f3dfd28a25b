Design review
=============

The plan was reviewed twice before design work, each time by reading the requirements and the
plan and working concrete cases through them. The first review gave findings R1 to R8, the second
S1 to S6. The restart, tracker and BIST changes were reviewed the same way afterwards, and gave
T1 to T6. The clock gating of release 1.1, the functional ECO of release 1.2 and the re-spin of
release 1.3 have sections of their own below. Every finding below holds for the plan as it was. The table gives the failing
case, the change made, and the test or run that covers it. A cover marked *not run yet* names a
check that has not been run.

The restarts, tracker span, refinement, time base across lost hops and TAP reset changed the
architecture after that, and were reviewed again in the same way, which gave T1 to T6. Each of
these cases was then run on the design as it stood. Where a case did not hold, its row says so and
gives what the run showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After ``rst_n`` the first pass of every channel reads bin and delay-line words that nothing
       wrote, so unknowns reach the threshold compare and silicon reports false peaks. A lost hop
       or a twiddle write while running breaks the recursion the same way.
     - high
     - Restarts are lazy: a per-channel flag makes the first pass after a restart use zero bins,
       and a per-channel fill count makes the oldest pairs count as zero until 128 pairs are
       written. Table writes are discarded while ``RUN`` is 1. This replaces the plan's start-up
       clear of every macro (see S6).
     - Testbench runs ``resets`` (``rst_n`` in mid-traffic, no false record), ``restart_run``
       (lost hop) and ``config`` (table write while running). Four-state simulation after reset (``make xsim``
       on the RTL and the routed netlist).
   * - R2
     - ``smp_rst_n`` at its minimum length in mid-traffic loses words while chirp phases, pair
       parity and hop counts run on, so every later arrival is late, and a cut packet is
       completed by the next one.
     - high
     - A link reset restarts every channel, clears chirp counts, parity and hop counts, aborts
       the pass in progress and the open packet (counted as malformed), and issues a restart
       record of cause 2.
     - Testbench run ``resets`` (``smp_rst_n`` in mid-traffic and in each clk cycle of a FIFO
       transfer).
   * - R3
     - A failing read at the last address sets its fail bit a cycle or two after the counter
       ends. If done rises with the counter, the TAP can read done without the fail bit.
     - medium-high
     - Fail bits stay in the clk domain and are final before done. Done rises 40 clk cycles after
       the last compare, and only done is synchronized into tck.
     - Testbench run ``bist_fault`` with a fault planted at the last address of an SRAM model.
   * - R4
     - March C- on all eleven SRAMs at once draws about 53 mW of SRAM power, against a grid sized
       for 1.25 times 25 mW. The functional estimate also left out the flop clock pins.
     - high
     - BIST runs in four groups (28,160 cycles). The functional load is estimated at about 45 mW
       and the grid is sized for 1.25 times the heaviest measured workload.
     - Figure ``bist_cycles`` in testbench run ``bist``. Drop in the functional workload (sign-off)
       and in the scan-shift and BIST workloads (``make drop``).
   * - R5
     - The report bus window is 1.22 ns, less 0.38 ns of derate on the pad paths. The timer also
       checks hold against the ``rpt_clk`` edge that rises with the launching edge, which never
       carries data, and fails by the derate spread. One leaf for 18 registers breaks the fanout
       limit of 8.
     - medium
     - A hold multicycle of one clk cycle on the report data paths, with its reason. The divider
       and the 17 data registers sit together at the centre of the report pads on three leaf
       buffers under one driver.
     - Testbench assertion in every run (report outputs change only on the clk edge at which
       ``rpt_clk`` falls). Sign-off setup and hold in ``func`` and ``bist``.
   * - R6
     - In shift, TDO changes on the falling edge of a 40 ns TCK and misses its 40% budget. In
       capture, ``scan_out`` gated only by ``test_mode`` is launched at 8.474 ns from the far side
       of the die.
     - high
     - TDO data and enable are held constant while ``test_mode`` is 1, and ``scan_out`` is gated
       by ``scan_en``, so neither switches in capture.
     - Testbench assertion in every run (``scan_out`` low whenever ``scan_en`` is low). Sign-off
       timing in ``shift`` and ``capture``.
   * - R7
     - Channel B (200 by 1,390 um) holds 0.145 mm2 of cells at 52%, while sixteen 16x16 products
       and their pipeline need 0.27 to 0.36 mm2.
     - high
     - Complex products use three real multipliers, with the twiddle's sum and difference formed
       once a cycle for every lane (12 products for two lanes). Channel heights follow the area
       by unit of the first synthesis.
     - Area by unit in the synthesis record, and the congestion map of the first placement, in
       ``runs/``.
   * - R8
     - A tone at bin 0 of channel 3 has no third point for refinement, because only the first
       bin of each lane was held, and the next pass overwrites the held values while the
       end-of-pass tests are still in the pipeline.
     - medium
     - The first two magnitudes of every lane are held until the pass ends, double-buffered.
     - Testbench run ``tones`` (bins 0, 1, 127, 128, 254 and 255 on channels whose passes run
       back to back).
   * - S1
     - On this nearly rectangular window a parabola through squared magnitudes returns 0.12 bin
       for a true offset of 0.40, so the sub-sample arrival time is wrong by up to about 0.28
       sample.
     - high
     - Refinement takes the ratio b / (a + b) of the linear magnitudes of the peak and its larger
       neighbour (integer square roots and a serial divider), which is exact for a tone in a
       rectangular window.
     - Model tests of fractional arrival times against floating-point chirps, with a stated
       tolerance.
   * - S2
     - Under noise at -3 dB per sample the peak falls on many hops while the window fills, so a
       tracker that reports when the maximum stops growing gives one record per fall, or one
       from a partly filled window.
     - high
     - The tracker keeps the strongest peak over a span of 128 passes from the first crossing and
       reports it once, then rearms only after 32 passes with no candidate.
     - Model test of one record per preamble at -3 dB over many seeds. Testbench run
       ``workload`` (one record per planted preamble, with noise).
   * - S3
     - A lost-hop restart was said to clear only bins and delay-line words, while its record tells
       the host that the time base began again. RTL, model and host could each choose
       differently.
     - medium
     - A lost-hop restart keeps chirp counts, pair parity and the hop count, the hop count also
       counts lost pairs, and the restart record carries a cause field.
     - Testbench run ``restart_run`` (detection after the lost hop at the right arrival and hop,
       against the model).
   * - S4
     - Capture applies one pulse per domain after shift, so the launch edge is the last shift
       pulse and ``scan_en`` would have to settle within 8.474 ns. The required at-speed capture
       does not take place.
     - high
     - The tester holds ``scan_en`` low for a settling time, then gives two pulses of one clock at
       its functional period, one to launch and one to capture, one domain at a time (see the
       tester sequence in the plan). Capture timing is the functional timing with ``test_mode``
       at 1 and ``scan_en`` at 0.
     - Sign-off timing in ``capture``. ``make scan-capture`` runs the tester sequence on the
       routed netlist, 300 random patterns for each clock domain, and matches every captured
       flop against the placed netlist, whose logic the equivalence check proved. The cell models
       run without timing, so the run shows the sequence and the logic, not the path delays.
   * - S5
     - With ``trst_n`` through a two-flop synchronizer the TAP ignores the first two TCK edges
       after release, so a tester that relies on TRST alone stops in Run-Test/Idle.
     - medium
     - ``trst_n`` resets the TAP controller directly. The standard has TMS high during release,
       so the controller stays in Test-Logic-Reset and needs no synchronized release.
     - Testbench run ``jtag`` (TMS = 0, 1, 0, 0 after release reads IDCODE).
   * - S6
     - The start-up clear writes nine macros at once for 512 cycles, about 45 mW of SRAM power
       against 18.6 mW in functional use, concentrated at the strips.
     - medium
     - There is no clear. Lazy restarts (R1) make every channel start from an empty window
       without writing any SRAM, so reset draws no more than functional use.
     - Four-state simulation after reset (``make xsim``) and the sign-off's functional drop run.
   * - T1
     - As the units page gave ``delay_line``'s ports, no restart reached the fill count, so after
       a lost hop at fill 128, or a RUN toggle after 128 pairs, the new window's first 128 pairs
       would subtract old pairs from zero bins. The RTL already cleared the fill on every restart,
       so the fault was in the documents only, which also left open which window a pair in setup
       at the restart belongs to.
     - medium
     - No RTL change. The units page lists the ports and says that every restart clears the fill,
       and that a pair leaving the setup queue in the cycle of a lost hop or later is the new
       window's first. The interface says which pairs the new window holds. A pair of the lost
       channel would keep the old fill only by leaving the setup queue two or three cycles after
       the lost pair, whose hop is refused four cycles after it leaves. Two pairs of one channel
       leave the queue at least floor(2 f_clk / f_smp) - 1 cycles apart: five at 40 MHz, four
       when a FIFO pointer synchronizer resolves a cycle late, and at least four for any sample
       clock up to 47.2 MHz (E1). The case cannot occur, and the units and interface pages state
       the spacing and the clock.
     - Testbench run ``restart_run`` against the model: all channels restart on a RUN toggle
       after 141 pairs, and channel 5 loses pair 272 at fill 128. A strong preamble ends at each
       restart and a weak one at another arrival follows, and the model with the fill kept across
       either restart gives a record at the strong preamble's arrival instead. Release 1.2's
       testbench adds a burst of one channel's pairs at the full bus rate over 25 phases of
       ``smp_clk``, each burst losing a pair, checked against the model (``lost_hops`` run), and
       an assertion on the pop spacing in the patched RTL, which holds in every run.
   * - T2
     - Samples arrive while the host loads the table with RUN at 0. An even sample dechirped with a
       chirp word not yet written, or with BIST patterns, was held, and with its odd sample after
       the RUN write the pair entered all 256 bins. In the four-state run with samples during the
       table load the routed netlist's report pins went unknown 17 us after RUN.
     - high
     - ``delay_line`` drops every held even sample on ``restart_all`` and ``link_hold``, and the
       pair advances the hop count but forms no hop and does not count toward the fill. The
       interface says that a pair is used only when both samples arrive in one run of the engine,
       which table writes a sample's chirp read sees, and which RUN value a sample inside the
       CONTROL packet may take. The model drops the sample too.
     - Four-state simulation with samples through the table load, then RUN, and no unknown at
       the report pins: ``make xsim-final`` failed on the routed netlist before the change and
       passed there without the samples. On the routed netlist of the changed RTL it passed in the
       release run of 4c5849d (26,527 pin checks, none unknown).
       ``make xsim`` on the RTL passes before and after, since an unknown condition takes the else
       branch there. Testbench run ``restart_run`` (channel 7's pair across the RUN toggle, against
       the model). Model test of the dropped pair.
   * - T3
     - As the units page read, ``link_hold`` followed ``rst_n`` on its own, so ``rst_n`` alone
       would give a cause-2 record after the cause-0 record. The records for ``rst_n`` and
       ``smp_rst_n`` low together were not specified for either release order.
     - low
     - None in the RTL. The core side of the link is reset by both resets and leaves reset on the
       same clk edge as the core after ``rst_n`` alone. The interface page now gives the record
       sequence for each reset alone and for both in each release order, and the units page how
       ``link_hold`` is formed.
     - Testbench runs ``resets`` (seeds 1 and 2): each reset alone and both overlapping with either
       released first, at the minimum lengths, and the release of ``rst_n`` swept from two clk
       periods after that of ``smp_rst_n`` to two before, each against its exact record sequence
       and ``RESTARTS``. Passed on the design as it stood.
   * - T4
     - The plan's tester sequence leaves BIST_CTRL at 1. The next release of ``rst_n`` starts a run
       of 28,160 cycles that drops the cause-0 record with the report queue, loses the host's
       table load and keeps its ``RUN`` write, so the engine then runs on the test patterns with no
       counter showing why.
     - high
     - The TAP clears BIST_CTRL when the synchronized done rises, so no later release of ``rst_n``
       starts a run (``jtag_tap`` only). A run still starts at the release when ``rst_n``
       interrupts one, and the interface page states what the host then sees: the cause-0 record
       is dropped, table writes are lost and not counted, and the other records wait for the end
       of the run. Release 1.2 counts those writes in ``TABLE_DISCARDS`` (E1, P1, P2).
     - Testbench run ``bist``: the tester's sequence without clearing BIST_CTRL, ``rst_n`` in the
       middle of the run and again after it, then a table load, ``RUN`` and a detection at the
       planted arrival. It failed on the design as it stood (a second run held the ``STATUS``
       readback, dropped the cause-0 record and hid the detection) and passes with the change.
   * - T5
     - Hops of nine channels wait when RUN is cleared and set again in back-to-back packets. A
       waiting hop does not run from zero bins as the case had it, since it keeps the ``fresh``
       flag it was queued with, so the windows stay exact. But the restart rearmed the tracker
       before the waiting hop's pass, so channel 9's old window, full of a strong preamble, began
       a new span and was reported again at the old arrival instead of the weak preamble after it.
     - medium
     - ``hop_sched`` holds a channel's restart, other than its own lost hop, until the first bin of
       the pass of the hop that waited at it, so that pass reaches the tracker first, as in the
       model. Waiting hops are kept, not discarded, because hops that are ready when RUN is cleared
       are still passed.
     - Testbench run ``restart_run`` against the model (channel 9's second record).
   * - T6
     - The level of ``trst_n`` during scan shift and capture is not stated. A tester that holds
       ``trst_n`` low to park the TAP holds the TAP's 50 flops on chain 2 in reset, and the chain
       test fails on a good part.
     - medium
     - The interface and the plan's tester sequence state that ``trst_n`` stays high through shift
       and capture, as ``rst_n`` and ``smp_rst_n`` do, and why. The scan testbenches, which had
       held all three resets at 1 without saying so, now tie them to 1 as nets, and the tester's
       scan flush holds them at 1. No RTL change.
     - ``make scan-replay`` (the tester's flush on the routed netlist). ``make scan-replay-fails``
       runs the same flush with ``trst_n`` low, and 592 of the 1,183 compared bits of chain 2 fail,
       on no other chain.

Clock gating
------------

The clock gates of release 1.1 were reviewed twice in the same way. The first review read the
architecture's first cut of the gating and gave G1 to G4, which shaped the gating section of the
specification. The second read the requirements and that section, with the gated RTL to check
facts, and gave H1 to H5. Neither review ran a tool, so the cover column names the tests and runs
that were made for each finding afterwards.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``smp_rst_n`` alone for 100 ns in mid-traffic sets ``link_hold`` for about 14 clk cycles,
       which in 1.0 clears the frequency, phase and parity of every channel, the delay line's hop
       and fill counts and held samples, and sets every fresh flag. Gates opened only by a
       dechirped sample, a push or a pop leave them, so every later arrival is reported 24 samples
       early.
     - high
     - Every gate's enable is the OR of every condition under which a register of its group
       changes in 1.0. ``link_hold`` is in the enables of the chirp counts, the delay line's
       channel state and the packet registers, and the scheduler's queue takes it through its
       abort.
     - The proof of the gated netlist against the 1.0 RTL (``make equiv-release``) and its
       failure on a copy whose chirp count gates lack ``link_hold`` (``make
       equiv-release-fails``). New run ``link_reset`` of ``make gating-tests``: ``smp_rst_n``
       alone in mid-traffic with every channel at fill 128, then new preambles whose arrivals must
       count from the reset. It fails with the ``link_hold`` term taken out of the chirp count or
       delay line gate (``make gating-tests-fails``). Testbench run ``resets``.
   * - G2
     - RUN cleared and set while channel 2 tracks a peak: ``restart_mask`` reaches trackers whose
       gates are shut, so no tracker is rearmed and a record that the restart should discard is
       sent. A lost hop at fill 128 misses the fill count and the tracker. The refined offset
       loads on ``refine_done`` 26 to 60 cycles after the pass, with the tracker's gate shut.
     - high
     - The trackers' gate takes every pass that enters, leaves or is dropped, ``restart_mask``
       and ``refine_done``. The delay line's channel gate takes ``restart_all``, the lost hop and
       the pop. The scheduler's queue takes ``restart_all`` and the lost hop.
     - The proof against 1.0. New runs ``run_restart`` (RUN cleared and set while channel 10
       tracks a peak, with the engine idle) and ``lost_hop`` (a lost hop at span 60 and fill 128
       while another channel's pass streams) of ``make gating-tests``, which fail with the
       tracker gate's ``restart_mask`` or the delay line gate's ``restart_all`` or ``hop_lost``
       taken out. Testbench run ``tones`` (every best peak from an earlier pass, which fails
       without ``refine_done`` in the tracker gate), ``restart_run`` and ``lost_hops``.
   * - G3
     - A gate opened only while its unit is busy never starts it: the BIST sequencer leaves idle on
       the edge where start is 1, refinement leaves IDLE on start, and the BIST run clears RUN from
       outside the control registers.
     - high
     - The march gate takes start, the refinement gate start, busy and done, and the control gate
       ``bist_start``.
     - The proof against 1.0. Testbench run ``bist`` (BIST through the TAP with RUN at 1, then a
       table reload and a detection), which fails without the start term of the march gate or
       the BIST clear of the control gate. Testbench run ``tones`` for refinement.
   * - G4
     - The groups of the first cut hold about 4,576 registers and save at most about 30 mW, which
       leaves 72 to 74 mW.
     - high
     - Wider groups: the finish buffer, held magnitudes, pass peak, records, item test and table
       writes, the collars and the FIFO entries, 6,227 registers in 38 gates. The saving of each
       gate is held against the 1.0 sign-off's power of each instance in the specification.
     - The sign-off's workload power of the gated layout, with a table by unit and group in the
       run records.
   * - H1
     - The change compare of the delay line's oldest-pair stage follows the line's read data. The
       SRAM's access at the slow corner (6.27 to 6.69 ns), a 3-to-1 select, an XOR and an 88-bit OR
       reach the gate's enable at -0.08 ns in synthesis with ideal clocks, before placement and the
       gate's earlier clock take 0.5 to 1 ns more.
     - high
     - The pass setup stages stay ungated, as the specification states with the reason. A gate
       opened only after a line access cannot be proved, since the proof treats the SRAM's read
       data as free in every cycle.
     - Worst slack of the gate enable paths in every mode and corner, reported apart (``make
       enable-check``).
   * - H2
     - The registers gated on a change have no reset. In the four-state simulation of the netlist
       the compare is unknown, the gate's latch holds an unknown enable and the gated clock goes
       from 0 to unknown on every cycle, which the kit's flop model does not load, so the record
       registers stay unknown for good and ``rpt_data`` goes unknown with the first record.
     - high
     - Each gate on a change also opens on every event that sets a valid bit that qualifies its
       registers, so that an unknown register loads a known value on a known clock edge before it
       is read. The decision registers, whose new values come from the unreset finish buffer and
       change in 39% of the cycles, stay ungated. (An asynchronous reset on these registers and
       their sources also cured the run, but changed their clear pins from 1.0's, so the proof
       against 1.0 could not pair them register by register.)
     - ``make xsim-final`` on the synthesized netlist of the gated RTL: it failed before the change
       and passes after it (26,527 checks, none unknown).
   * - H3
     - ``make equiv-release`` and ``make equiv-release-fails`` did not exist when the plan named
       them.
     - medium
     - Both targets are written and run in CI.
     - The two targets.
   * - H4
     - The expected 62 to 67 mW cannot start at 62: the saving of 39.3 mW leaves 62.0 mW before the
       gates' own clock pins, the enables and the tree above the gates are counted.
     - low
     - The expected range is restated from the saving that is left after H1 and H2 (36.6 mW) with
       those costs, as 65 to 69 mW.
     - The sign-off's workload power of the gated layout.
   * - H5
     - The tools notes say that the RTL instantiates no clock gate.
     - low
     - The sentence is corrected.
     - None needed.

Functional ECO (release 1.2)
----------------------------

The ECO of release 1.2 was reviewed twice in the same way. The first review read the requirements,
the plan and the released specification, with the delay line and scheduler RTL to check facts,
and ran nothing. It gave E1 to E5. E1 showed that the first plan's change, a fix of the T1
residue, had no reachable case, so the ECO was changed to count the table writes that a BIST run
refuses, which T4 had asked for. E2 and E3 hold for any ECO, and E4 and E5 applied to the dropped
change only. The second review read the requirements, the interface's table-write, register,
reset, TAP and BIST sections and the ECO plan, checked facts in the RTL and the patch, and ran
scratch simulations of the patched core and of the testbench's ``bist`` run on the patched copy.
It gave P1 to P7. Its cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Let the lost pair A of channel c leave the setup queue in cycle P. Its hop is refused at
       P + 4, and a pair that leaves at P + 4 or later already sees the restart. Pops take two
       cycles, so only a pop at P + 2 or P + 3 goes wrong. The next pair of channel c completes two
       bus words after A, 50 ns or 5.9 clk cycles, and a synchronizer that resolves a cycle late
       takes off one at most, so it leaves at P + 4 at the earliest. The T1 case cannot fail, and
       an ECO for it would reopen a signed-off layout for no reachable case.
     - high
     - No RTL change for T1. The units and interface pages give the minimum spacing of one
       channel's pops (four cycles) and the sample clock up to which it holds (47.2 MHz, two
       fifths of the core clock). The ECO counts the refused table writes instead.
     - ECO burst case in the ``lost_hops`` run, and the pop-spacing assertion in the patched RTL
       in every run (see T1).
   * - E2
     - A fix that changes ``pop`` also changes the delay-line SRAMs' MEN pins and two gate
       enables. Copying only the changed registers' fan-in cones leaves the old gates driving
       those pins, and the final netlist reads an SRAM in a cycle where the patched RTL does not.
     - high
     - The cut is every register input, macro input pin, pad input and gate enable whose function
       changes. ``flow/eco_cut.py`` compares all 31,341 of them between release 1.1's netlist and
       the patched one and gives the estimate from the cut.
     - The cut of 17 pins (``make eco-cut``), and the sign-off's equivalence of the ECO's final
       netlist with the patched netlist (``courser_chip_eco``).
   * - E3
     - Chains 0 to 4 hold 1,183 flops and chains 5 to 7 hold 1,182. A new flop on the nearest
       chain gives one of 1,184.
     - medium
     - New registers go on chains 5 to 7, one per chain, on their group's gated clock. The count
       needs none: the cut script stops when the two netlists' registers, gates, macros or pads
       differ, and the frozen table keeps the clock tree.
     - ``make eco-cut`` (9,595 registers, gates, macros and pads in both netlists), the frozen
       check of ``courser_chip_eco`` and ``make own-checks-eco`` (chains and shift).
   * - E4
     - A stage mark alone leaves the fill count wrong for 128 hops after a lost hop.
     - high
     - Not applicable once the delay line is not changed.
     - None needed.
   * - E5
     - A mark on the queue's gated clock misses its edges without traffic.
     - high
     - Not applicable once the delay line is not changed.
     - None needed.
   * - P1
     - The ECO's bench was release 1.1's. Its ``bist`` run boots a host inside a run restarted by
       ``rst_n``, writes table word 5 and expects ``TABLE_DISCARDS`` to read 0. On the patched RTL
       it reads 1, so the run fails, and no run places a write near the start or end of a run.
     - high
     - The testbench patch expects the count and places table writes around both ends of the
       runs started through the TAP and by ``rst_n``.
     - ECO discard case in the ``bist`` and ``bist_fault`` runs (patch 03).
   * - P2
     - The interface told a host that booted inside a run to read ``STATUS``, load the table and
       then read ``TABLE_DISCARDS``. During a run the readback source holds the ``STATUS`` record
       until the run ends, so the later readback is dropped and counted in ``RECORD_DROPS``, and
       the host never gets the count.
     - high
     - The interface says that only the first readback record waits through a run and that the
       ``TABLE_DISCARDS`` readback goes after the ``STATUS`` record has arrived.
     - ECO discard case in the ``bist`` run, whose host boots inside the run and reads the count
       after the ``STATUS`` record.
   * - P3
     - With ``RUN`` at 1 and a pass in flight at the run's start R, ``STATUS`` bit 0 still reads 1
       in R + 1, so a write whose end word is taken then falls under rule 1 and is counted a cycle
       earlier than the text said.
     - low
     - The interface adds cycle R + 1 to rule 1 for that case.
     - The reviewer's scratch simulation only. The count is the same, so no pin-level test can
       tell.
   * - P4
     - Cycles E, R and F cannot be aimed at from the pins, since the sample link and the
       BIST_CTRL bit cross synchronizers, and the table has no readback.
     - low
     - The interface gives the outcome that a test at the pins can hold the chip to (each write
       is taken or counted, never both and never neither) and the signals that mark the cycles
       inside.
     - ECO discard case: the count and the detection on the loaded table after each run.
   * - P5
     - A table write whose end word is taken in the cycle before ``rst_n`` falls is neither made
       nor counted, and the interface said that the count covers every write that does not take
       effect.
     - low
     - The Resets section states the exception.
     - The reviewer's scratch simulation only.
   * - P6
     - The repair stage reached only paths through a new cell, while 88 existing nets gained a
       load, among them the BIST controller's active flag on its way to every SRAM.
     - low
     - The repair stage also reports and repairs endpoints whose worst path passes a net of a
       new cell.
     - The repair stage's log and the sign-off's timing of ``courser_chip_eco``.
   * - P7
     - The plan cited a gating rule by a review item's name.
     - low
     - The plan cites the Clock gating section's Enables rule.
     - None needed.

The second review's cases that held, each worked through in its scratch simulations of the
patched core (or by reading, where marked):

* With ``RUN`` at 0, end words at R - 4 to R - 2 were taken, and those at R - 1 to R + 2 counted at
  the end of E + 1. End words at F - 4 to F - 2 were counted, and F - 1 to F + 2 taken.
* With ``RUN`` at 1 and the engine idle, end words at R - 5 to R were counted at E and R + 1 at
  E + 1.
* Rules 1 and 2 never both fire for one write, and two increments never fall in one cycle, since
  end words are at least four cycles apart (reading).
* The arbiter's refusal and the count use one signal, ``bist_active`` (reading).
* ``trst_n`` in a run leaves the run and the count as they were. ``rst_n`` in a run clears the
  count and aborts the run, which restarts about 10 cycles after the release.
* A readback carries its register's value at the end word, and a ``TABLE_DISCARDS`` readback
  taken in E + 2 or later sees the count.
* The status gate's enable covers every cycle in which ``table_discards`` changes, and the wider
  enable changes no other register on that gated clock (reading).
* Only ``cfg_decoder`` differs, and within it only the next state of ``table_discards`` and the
  status gate's enable, as the cut says (reading).

The review did not check the layout, the ECO's timing or drop, the cut script's patterns, the
equivalence proof, gate-level simulation or power.

Re-spin with spare cells (release 1.3)
--------------------------------------

The re-spin of release 1.3 and its spare cells were reviewed twice in the same way. The first
review read the requirements, the plan of the re-spin and the metal-only ECO that follows it, the
route and ECO make files, the ECO level's configuration, the run records of placement and the
ECO and the sign-off's notes on its frozen check, and ran nothing. It gave M1 to M5, which were
taken into the plan before the spares were written. The second review read the requirements and
the plan's Spare cells and Test sections, checked facts in the RTL, the spare and stitch scripts
and the first placed layout with spares, and ran small scripts over that layout's DEF, chain map
and the kit's views. It gave N1 to N7, and the plan and the spare script were changed before the
layout that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A base made of the placed cells alone forbids the repairs after routing that closed hold
       and the SRAM lead (antenna diodes, decaps, lead trims and the delay cell that took
       ``scan_in[3]`` from -0.017 to +0.019 ns), and the 1.2 ECO's stages take out fill and add
       diodes and delay cells, each a change of the base.
     - high
     - The base is every cell of 1.3's whole flow, repairs after routing and fill included. A
       metal-only stage routes only, meets an antenna by a change of layer and a hold miss with a
       spare buffer, and takes out no fill.
     - The base-layer trial: one net routed again on 1.3's routed database, the GDS merged and
       filled again, and the frozen check with ``base_layers`` against 1.3 (``make
       base-layer-trial``, ``runs/respin.rst``).
   * - M2
     - With 1.2's function in ``rtl/``, the proof of the netlist against release 1.0 fails on
       every landing, since ``TABLE_DISCARDS`` and the status gate's enable differ from 1.0.
     - high
     - 1.3's netlists are proved against the sources, which the lock shows to be release 1.2's
       patched RTL. The proof against 1.0 stays with release 1.2's commit.
     - ``make equiv`` and ``make equiv-fails`` in CI, the sign-off's ``equiv`` and ``rtl``
       checks of the final netlist.
   * - M3
     - A fix in the TAP that needs one register has only core-clock spares. Moved to ``tck``,
       that flop sits in a core run of its chain with no lockup latch, and with 1.9 to 2.9 ns of
       core tree against a shallow ``tck`` tree its bit reaches the next core flop before its
       edge, missing hold in shift by more than a nanosecond.
     - high
     - Islands beside the TAP and the sample link hold a spare flop of that clock, stitched into
       that domain's run of its chain. The report port registers are out of metal-only reach.
     - ``make check-chains``, ``make scan-final`` and ``make spare-check`` (flop clocks and
       chains) on the final layout.
   * - M4
     - A fix register that needs the core reset must move ``RESET_B`` onto the reset tree, whose
       leaves hold eight loads. In 1.2 a tap of the nearest branch gave nine loads, and a longer
       tap took recovery at ``bist_sel[0]`` from +0.879 to -0.130 ns, and a metal-only fix can add
       no buffer.
     - high
     - Every spare flop's reset is wired in the base to its domain's reset after the test-mode
       bypass, before placement, so the reset tree is built and signed off with it as a load.
     - The sign-off's recovery and removal checks in every mode and corner, and ``make
       spare-check`` (flop resets).
   * - M5
     - The 1.2 cut rule gives 108 to 138 cells for a one-term change, since all 16 count D inputs
       become cut pins, while an island holds about a dozen cells.
     - high
     - The metal-only cut is the fewest new nets of the layout's netlist, proved by the
       equivalence. Synthesis keeps every gate enable and every counter's event as a named net.
     - The cut trial on 1.3's netlist (``make cut-trial``, ``runs/cut_trial.rst``).
   * - N1
     - A fix that adds a term to the LOST_HOPS count alone finds ``u_core.lost_valid`` shared by
       the count (31 pins, only 14 of them on nets of the count alone), the lost record, its
       pending registers and two gate enables. Re-driving whole nets needs at least nine gates
       with the term, more than one island, and re-driving ``lost_valid`` itself would also issue
       lost records.
     - medium
     - The plan states that the kept nets are events, not every counter's own select, and that a
       cut net may take only some of an existing net's loads. The LOST_HOPS case then takes two
       new nets and five cells of one island.
     - The plan (Spare cells, Cut for a metal-only fix). The cut trial covers a term on the
       MALFORMED count, whose event feeds only its count and the status gate; the LOST_HOPS case
       was not run.
   * - N2
     - The FIFO's read side (25 flops) is reset by ``link_rst_n``, the core reset and the link's
       own, which no spare flop had. A new read-side bit on a core-reset spare keeps its value
       when ``smp_rst_n`` is pulsed alone, and the equivalence fails on its reset.
     - medium
     - The island beside the FIFO holds a core-clock spare flop on the link's reset.
     - ``make spare-check`` (flop resets, the link flop) and the sign-off's recovery checks.
   * - N3
     - The second ``tck`` spare stood by the ``tck`` pad, 995 um from the nearest TAP flop, and
       chain 2 ran 799 um to it and 1,414 um back.
     - medium
     - The ``tck`` spare goes only to the island nearest the macros' centre, which lies 56 um from
       the TAP. The ``smp_clk`` spare moved in the same way from the ``smp_clk`` pad to the island
       beside the FIFO, where the sample link's ``smp_clk`` flops stand.
     - ``make spare-reach`` (distance from the TAP's flops to the ``tck`` spare and from the
       ``smp_clk`` flops to theirs) on the final layout.
   * - N4
     - The frozen check's ``base_layers`` compares cells and places, not shapes, so a metal-only
       run that moved a TopMetal1 strap would pass. The plan listed Cont among the layers a fix
       may change, yet Cont lies below Metal1 and no pin needs it.
     - medium
     - A fix changes Metal1 to Metal5 and Via1 to Via4 only. A metal-only level keeps the layers
       up to Cont and from TopVia1 up under ``layers`` besides ``base_layers``.
     - The base-layer trial's configuration keeps those layers as well (``runs/respin.rst``).
   * - N5
     - The Test section said that a lockup latch stands at every change of clock, yet chain 2 runs
       from the TAP's falling-edge flops into the core run with none.
     - low
     - The Test section states the exception: a falling-edge run into a rising-edge one is a
       half-cycle step already, and a latch there would lose a shift.
     - ``make check-chains`` and ``make scan-final``.
   * - N6
     - The estimate's clock power of 0.45 mW does not follow from 5.1 uW a flop, and the
       utilization of this netlist is 51.6%, not 52.0%.
     - low
     - The estimate was corrected (and taken again after N2 and N3 changed the islands).
     - The sign-off's workload power of the final layout (``runs/respin.rst``).
   * - N7
     - An island holds one flop and one mux, so a 16-bit register or stage takes 16 islands, the
       16th of them 550 to 800 um from the unit.
     - low
     - The plan states that an island serves a fix of one bit and that wider registers are out of
       metal-only reach.
     - The plan (Spare cells, Islands).

The second review's cases that held, by its scripts over the placed layout or by reading:

* The counts, areas and leakage of the estimate, the tie cells' fanout (8 at most after
  stitching), and chains within one flop of each other with no latch added by the spares.
* Every spare input is driven, every spare flop's clock, reset and scan enable come from the
  stated sources, and D tied low with a reset to 0 leaves capture known.
* The spares' open outputs and unloaded tie-high cells raise nothing in the sign-off's structure
  checks, and a spare flop held by ``scan_en`` at 0 is neither a compared point nor an orphan in
  its equivalence (both by reading).
* The Activ and GatPoly fill follows the cell outlines alone, and the kit's TopMetal fill reads
  only its own layers, so a change of Metal1 to Metal5 cannot change them.
* No island stands in the notch, a partial blockage or a channel between macros.
* Every logic cell lay within 150.5 um of a spare cell and within 159.5 um of an island's centre.
* The MALFORMED count trial needs two cells of one island, 56 um from its event's driver.

The review did not check timing with the spares after the clock tree and routing, the routed
layout, the GDS fill, antennas on new nets or the drop.
