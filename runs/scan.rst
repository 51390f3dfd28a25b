Scan chains
===========

Every flip-flop of the placed netlist is a scan flop in one of eight chains. The chains are
stitched by ``flow/scan_stitch.tcl``, which the flow runs after global placement through
``POST_GLOBAL_PLACE_TCL``, so detailed placement legalizes the new cells and repair buffers the
new nets. The hook after the placement without pins is not used, because with a pad ring every
pin is placed and that step places nothing. You can repeat the figures below with
``make place``, ``make check-chains``, ``make scan-sim`` and ``make chain-map``, and run the
stitching in a variant of its own with ``make scan-place``. The last placement, written by the
``final`` variant of the flow, holds 9,436 flops.

Chains
------

The stitching traces each flop's clock pin back to its pad and groups the flops by clock and
edge. The rising-edge ``clk`` flops fill eight stripes of equal count from west to east. Each
chain climbs the west half of its stripe and returns down the east half in 20 um bands, so
both of its ends lie near the scan pads on the south side, and crossed links up to 40 flops
apart are then reversed. The ``smp_clk`` flops and the TAP's flops join the chain whose stripe
holds their mean x, at its end.

===== ===== ======== =================================================== ===========
Chain Flops Lockup   Domains in order                                    Length (um)
            latches
===== ===== ======== =================================================== ===========
0     1,180 1        ``clk``, ``smp_clk``                                19,420
1     1,180 0        ``clk``                                             19,710
2     1,180 2        ``clk``, ``tck`` rising, ``tck`` falling, ``clk``   22,943
3     1,180 0        ``clk``                                             18,776
4     1,179 0        ``clk``                                             19,306
5     1,179 0        ``clk``                                             16,922
6     1,179 0        ``clk``                                             17,851
7     1,179 0        ``clk``                                             17,137
===== ===== ======== =================================================== ===========

The length is the Manhattan distance between neighbouring flops in the placed DEF, 152.1 mm in
all. On one global placement the 20 um bands and the reversal took it from 180.6 to 146.4 mm.
The whole chain order is in ``doc/chain_map.csv``, which ``make chain-map`` copies from the
stitching's report. Run it after any change that moves flops, with the ``FLOW_VARIANT`` of the
run that wrote the placed netlist, and ``make check-chain-map``
tells you whether the committed map still matches the placed netlist.

A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) sits wherever a chain passes to
another clock, or from a rising to a falling edge. Its ``GATE_N`` is on the clock of the flop
before it, so it opens while that clock is low and the next flop takes the value from before
the edge. A falling-edge flop followed by a rising-edge one needs no latch, because that is a
half-cycle path already, and a latch there would lose a shift. Each ``scan_in`` pad feeds its
chain's first flop, and each ``scan_out`` pad is driven by an AND of the last flop and
``scan_en``, so that ``scan_out`` is low whenever ``scan_en`` is low. The netlist has no clock
gate, so no test enable other than the flops' ``SCE`` is tied to ``scan_en``.

Shift timing at the chain ends
------------------------------

The first stitching put the TAP's seven falling-edge flops at the end of their chain. That chain
then launched ``scan_out`` half a period late, and missed the output delay of 40% of the shift
period in the ``shift`` mode::

    scan_out[2] (output)                   23.750   27.492   -3.742 (VIOLATED)

The pad alone takes 6.4 ns into the board's 5 pF. Each chain now ends on a rising-edge flop of
its main domain, which the falling-edge flops reach through a half-cycle path, and the check
below fails a chain that ends on a falling edge.

======================= ================== ====================
``shift`` mode          TAP flops at end   ``clk`` flop at end
======================= ================== ====================
Worst setup slack (ns)  -3.742             15.322
Worst ``scan_out``      ``scan_out[2]``    ``scan_out[0]``
======================= ================== ====================

Cost of the chains
------------------

A copy of one synthesized netlist (9,272 flops) was placed with and without the stitching hook,
each in a work folder of its own, so that the placed DEF of the main run was left alone. Timing
is at the slow corner with ideal clocks, as in the placement runs, and the overflow is the demand
above the global router's adjusted capacity::

    make place placed-report FLOW_VARIANT=nostitch FLOW_WORK=$PWD/build/scan/flow_nostitch \
        FLOW_NETLIST=$PWD/build/scan/snapshot.v POST_GLOBAL_PLACE_TCL=

=========================== ============ ============
Figure                      No chains    Chains
=========================== ============ ============
Wirelength (um)             4,980,816    5,225,983
Overflow (tracks)           1,346        2,307
Overflow on Metal2          1,079        1,939
Tightest gcell              155%         154%
WNS ``func`` (ns)           -1.037       -1.629
TNS ``func`` (ns)           -12.076      -4.883
WNS ``shift`` (ns)          17.491       15.295
=========================== ============ ============

The chains add 4.9% of wire and about 960 tracks of overflow, most of it on Metal2. The tightest
gcell is the same one in both runs. Without chains, the swap leaves ``SCD`` tied to ``D``, so
each synchronizer's first stage is timed twice across its crossing. With chains, the ``func``
mode times the scan links at the three lockup latches and the falling-to-rising link as
crossings between unrelated clocks::

    u_core.g_lane[1].u_lane.first_a[5]$_DFF_P_/SCD   10049.360 10050.988   -1.629 (VIOLATED)
    u_core.u_link.capture_data[3]$_DFF_P_/SCD          249.272   250.681   -1.410 (VIOLATED)
    u_core.u_tap.ir_shift[0]$_DFFE_PN1P_/SCD           199.230   200.006   -0.776 (VIOLATED)

``scan_en`` is held at 0 in the ``func``, ``capture`` and ``bist`` modes, so these links are
never selected there, but the timer does not follow the case analysis through the flop's own
multiplexer. The only functional path that failed was the BIST fail-bit crossing into
``u_tap.dr_shift[11]`` (-1.068 ns), which failed without chains as well. The constraints now cut
every path to ``SCD`` outside the ``shift`` mode and bound that fail bit, and the same stitched
placement then meets setup in the ``func`` mode with 0.031 ns to spare.

Lockup latches on a clock tree
------------------------------

A trial clock tree was built on the stitched placement of the 9,272-flop netlist, in the scan
variant, with the clock-tree settings then in progress (``make cts``), and the ``shift`` mode was
timed on it with propagated clocks and the placement's wire estimate. Every link through a
lockup latch meets setup and hold at both corners:

============================================ ========== ========== ========== ==========
Link                                         Setup slow Hold slow  Setup fast Hold fast
                                             (ns)       (ns)       (ns)       (ns)
============================================ ========== ========== ========== ==========
``clk`` into ``scan_chain0_lockup1``         19.362     1.016      19.602     0.358
``clk`` into ``scan_chain2_lockup1``         19.755     0.610      19.765     0.212
``tck`` rising into ``scan_chain2_lockup2``  19.742     0.618      19.756     0.223
``scan_chain2_lockup2`` to ``tdo_drive``     38.883     0.559      39.399     0.196
============================================ ========== ========== ========== ==========

The links from the other two latches to their flops have more than 20 ns of hold, since those
flops take the latch's output half a period after it opens. The tightest scan link in the whole
``shift`` mode holds by 0.065 ns at the fast corner (``u_peak.test_m[9]``), after the tree step's
hold repair. The only hold misses in that mode are the ``smp_data`` inputs into
``u_link.capture_data`` (-0.263 ns at the fast corner), which are timed at ``D`` although
``scan_en`` deselects it.

Chain check
-----------

``make check-chains`` traces the chains in the placed netlist from each ``scan_in`` pad,
through buffers and inverter pairs, to its ``scan_out`` pad. It fails on any of these:

* fewer than eight chains from ``scan_in[i]`` to ``scan_out[i]``, a fork, a loop or an open end
* a flop in no chain or in two, or chain lengths more than one flop apart
* a flop whose clock does not trace back to a clock pad
* a missing lockup latch at a change of clock or edge, a latch anywhere else, a latch gated by
  another clock than the flop before it, or one whose ``RESET_B`` is not tied high
* a chain that ends on a synchronizer's first stage (``u_stage0``) or on a falling edge
* a scan flop or clock gate whose ``SCE`` is not on ``scan_en``, or a net of the ``scan_en``
  tree with a fanout above 8
* a ``scan_out`` pad that is not driven by an AND of its chain and ``scan_en``

The last placement passes all ten items, with 1,655 nets in the ``scan_en`` tree and a largest
fanout of 8. ``make check-chains-fails`` swaps the scan inputs of two neighbours in chain 3, and then
removes the first lockup latch, in copies of the netlist. The check fails on both::

    check_chains: FAIL flop_coverage: 9435 of 9436 flops in a chain, 0 in more than one u_core.u_delay.weighted_carry[2][3]$_DFF_P_
    check_chains: FAIL lockup_latches: 2 lockup latches in the chains, 2 latches in the netlist no latch from u_core.g_lane[0].u_lane.second_twiddle_re[12]$_DFF_P_ (clk rise) to u_core.u_link.capture_data[1]$_DFF_P_ (smp_clk rise)

Shift simulation
----------------

``make scan-sim`` runs the placed netlist in the simulator with the kit's cell models, without
their timing, and the project's pad and SRAM models. With ``test_mode`` and ``scan_en`` at 1 and
the resets held inactive, it shifts a random pattern into all eight chains at once for the
longest chain plus 256 cycles of 40 ns. Every clock rises at 10 ns and falls at 30 ns, and
``scan_out`` is read at 38 ns. The chain lengths and lockup counts come from the chains as
traced in the same netlist. The stitching's report is not used here, because a variant that
writes the placed netlist leaves the main run's report beside it. A chain
passes when its first known bit leaves after exactly as many shifts as it has flops, so the
lockup latches add none, and every later bit matches::

    scan_sim: chain 0: 1180 flops, 1 lockup latches, first bit out after 1180 shifts, 0 of 257 bits wrong
    scan_sim: chain 2: 1180 flops, 2 lockup latches, first bit out after 1180 shifts, 0 of 257 bits wrong
    scan_sim: chain 7: 1179 flops, 0 lockup latches, first bit out after 1179 shifts, 0 of 258 bits wrong
    scan_sim: scan_out is 00000000 with scan_en low
    SCAN PASS: 8 chains shifted end to end

Then ``scan_en`` is lowered and every ``scan_out`` must read 0. The run takes a few seconds.
``make scan-sim-fails`` removes the lockup latch in front of the TAP's falling-edge flops in a
copy of the netlist. The first of those flops then takes its bit in the same cycle as the flop
before it, and the simulation fails::

    scan_sim: chain 2: 1180 flops, 1 lockup latches, first bit out after 1179 shifts, 133 of 257 bits wrong
    ERROR: tb/scan/scan_tb.sv:77: SCAN FAIL: 1 checks failed

The routed netlists pass the chain check and the simulation as well (``make scan-final``), the
latest with 9,436 flops, clock trees of inverters and 234 delay cells from hold repair. The chain
check counts only ``sg13g2_dll*`` and ``sg13g2_dlh*`` cells as latches, since the delay cells
(``sg13g2_dlygate*``) share the prefix.

Capture simulation
------------------

``make scan-capture`` runs the tester's capture sequence in the simulator on two netlists. The
placed netlist is the reference, because the equivalence check proved its logic equal to the RTL,
and the routed netlist is the netlist under test, since it adds only clock trees, hold and repair
buffers, antenna diodes and fill. You can name other netlists with ``CAPTURE_REF`` and
``CAPTURE_DUT``. Each pattern is shifted in at 25 MHz with ``test_mode`` and ``scan_en`` at 1.
Then ``scan_en`` falls, and 200 ns later one domain's clock gives two pulses at its period in the
``capture`` mode of the constraints (8.474 ns for ``clk``, 25 ns for ``smp_clk`` and 100 ns for
``tck``) while the other clocks stay low. ``scan_en`` rises again and the result is shifted out
while the next pattern shifts in. ``rst_n``, ``smp_rst_n`` and ``trst_n`` stay high throughout,
and ``smp_data``, ``smp_tag``, ``tms`` and ``tdi`` take new random values for each capture.

The domains take turns, with ``CAPTURE_PATTERNS`` patterns each (300) from the seed
``CAPTURE_SEED`` (1). The two simulations run side by side with ``CAPTURE_THREADS`` threads each
(4). The SRAM models start unknown and the random shift reads and writes them, so the testbench
fills every word and read register with random values once the first pattern is loaded. This
stands for a memory that the tester wrote before the patterns.

The chains of each netlist are traced with ``scripts/check_chains.py``, and the comparison matches
the flops by name. It fails on any of these:

* a pattern missing from either simulation, or flops that differ in name or clock
* a flop that was loaded with different values in the two netlists
* an unknown captured bit in either netlist
* a flop of a domain that got no pulse and still changed, in either netlist
* a domain whose captures change less than 2% of its flops on average, or leave more than 10% of
  its patterns unchanged
* a captured bit or an output after capture (``rpt_clk``, ``rpt_valid``, ``rpt_data``, ``tdo``)
  that differs between the two netlists

The lockup latches are no positions of the chains, so they are not compared. The routed netlist
of the last run matches the placed one in every captured bit::

    scan_capture: ref: pattern 900 of 900, flops changed per capture of clk 2416, smp_clk 20, tck 5, 0 unknown so far
    scan_capture: PASS held: 0 flops of unpulsed domains changed in the netlist under test
    scan_capture: PASS mismatches: 0 captured bits differ between the netlists
    CAPTURE PASS: 900 patterns, 9436 flops each, 707985 captured changes, no mismatch

=========== ===== ======== ============ ======= ======= ========= ========== =======
Domain      Flops Patterns Mean changed Fewest  Most    Patterns  Mismatches Unknown
                           per pattern  changed changed unchanged            bits
=========== ===== ======== ============ ======= ======= ========= ========== =======
``clk``     9,185 300      2,328.1      2,012   2,714   0         0          0
``smp_clk`` 202   300      24.1         14      45      0         0          0
``tck``     49    300      7.8          0       28      2         0          0
=========== ===== ======== ============ ======= ======= ========= ========== =======

The run took 66 s, of which the comparison took about 8 s. A second run with seed 2 passed as
well, with means of 2,328, 24.5 and 7.5 flops. No flop of an unpulsed domain changed in either
run, which also confirms that each position read at the unload is the flop loaded there.

``make scan-capture-fails`` turns the ``sg13g2_nand2_1`` in front of the lane 0 flop
``last_re_carry[30]`` into a ``sg13g2_nor2_1``, which has the same pins, in a copy of the routed
netlist. The copy still shifts, and only its capture differs::

    swap_cell: _093613_ in front of u_core.g_lane[0].u_lane.last_re_carry[30]$_DFF_P_ is now a sg13g2_nor2_1
    scan_capture: FAIL mismatches: 121 captured bits differ between the netlists pattern 0 (clk) u_core.g_lane[0].u_lane.last_re_carry[30]$_DFF_P_ reference 1, under test 0; ...
    CAPTURE FAIL: 1 checks failed, 121 mismatches

Of the 121 bits, 79 are at that flop and 42 at the lane's ``new_re`` flops, which the wrong
launch reaches by the second pulse. That run took 83 s.

The capture simulation leaves these unchecked:

* The cell models run without their timing, so the two pulses show the order of the sequence and
  the logic, not the at-speed paths. The setup and hold of the launch and capture pair are covered
  by sign-off timing in the ``capture`` mode.
* The patterns are random, not generated for faults, so no fault coverage is given, and a fault
  that both netlists share is not found.
* The SRAMs are the project's behavioural models, preset to known data, so the unknown read data
  of an unwritten memory on silicon is not modelled.
* Every capture pulses one domain, and the resets are never pulsed between patterns.

Not run or not checked
----------------------

* The simulation has no delays, so it shows the order and count of the shifts, not the hold
  margin that the lockup latches give. That margin was read only on a trial clock tree with the
  placement's wire estimate, not after routing.
* The sign-off structure and crossing checks could not read the latest routed DEF as it stands,
  because 23 names there belong to both an instance and a net: the scan output gates, since
  renamed, and clock tree cells. In a copy of that DEF with those instances renamed, both checks
  pass. The structure check finds the three lockup latches and no other latch, so the
  ``[[allow]]`` entry holds, and the crossing check finds no crossing without an entry in the
  ``func``, ``capture`` and ``bist`` modes. It does not search the ``shift`` mode, so the scan
  links need no ``[[crossing]]`` entry of their own.
