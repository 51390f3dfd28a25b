Cut trial for a metal-only fix
==============================

A fix of release 1.3 after tapeout rewires spare cells, so its cut has to be the fewest nets of
the layout's own netlist that give the patched function. ``scripts/metal_cut.py`` searches that
cut. ``make cut-trial`` tries it on a sample change: the change is synthesized in a copy of the
sources (``build/trial/src``), its cut is searched on the layout netlist and applied to a copy of
that netlist, and the copy is proved equal to the changed RTL. The sample is never released.

Sample change
-------------

``tests/cases/trials/count_term.patch`` adds one term, ``header_word && header_bad``, to the
increment enable of the ``MALFORMED`` counter in ``rtl/cfg_decoder.sv`` and the same term to the
status counters' clock gate enable (``status_enable``), so that a header that fails its check is
counted when it arrives. Synthesis of the changed copy gives 61,777 cells against 61,737.

The trial ran first on the placed netlist and then on the routed netlist of the layout that was
signed off (73,569 cells with scan flops, lockup latches, clock tree, repair buffers, spare islands
and tie cells)::

    make cut-trial cut-trial-fails

How the cut is found
--------------------

Both netlists are simulated on the same 28,672 patterns a pass, with registers, macro outputs and
pads as leaves, paired by name. The compare points are the input pins of the registers (the D pin
of a scan flop, not its scan data), macros, clock gates and pads. The eight ``scan_out`` pads
differ only while ``scan_en`` is 1, since the RTL ties them low, and are left to the scan checks.
Half of the patterns are redrawn around the patterns in which a point differs, so that a rare
condition such as a header word with every other status term at 0 is met often enough.

Every net in the fan-in of the differing points is a candidate. Its loads that lead to a
differing point (and, where these are fewer, all of them) are forced to 0 and to 1, which shows
the points that a new driver could fix without breaking another and the function it needs where
it matters. The net that fixes the most points is taken. Its new logic is built in spare types
from nets that the layout already holds, equal to the patched netlist's own net where one
matches, and the cut is tried on held-back patterns before it is kept. This repeats until no
point differs. The copy is then written, read back and compared on four further seeds.

The walk in lockstep from the compare points, as first outlined, ends at once on this change.
The patched netlist counts bit 0 with ``xor2(q, nor2(...))`` where the layout has
``xnor2(q, nand2(...))``, and drives ``status_enable`` from an OR3 where the layout has an OR4, so
no driver of a differing point has the same master on both sides. The search by function instead
finds one net upstream of both: the input of the repair buffer that carries ``malformed_event``
to the counter and to the status gate.

Result
------

On the routed netlist::

    metal_cut: round 1: 16 compare points differ (31.8 s)
    metal_cut:   332 nets in the fan-in, 82 candidates, 5 fix 16 points (44.7 s)
    metal_cut:   cut 1: 1 loads of u_core.u_cfg.malformed_event to cut_0_y = o21ai(_035717_, _034978_, _035735_), 1 new cells, fixes 16 points
    metal_cut: round 2: 0 compare points differ (50.2 s)
    metal_cut: check with seed 1004: 31333 compare points, 0 differ (69.1 s)
    metal_cut: PASS: 1 cut nets, 1 new cells, every compare point matches (69.1 s)
    cut-trial: the cut search took 70 s
    cut-trial: the proof took 14 s
    cut-trial: the cut layout netlist is equal to the changed RTL

The cut moves one load: the input of ``rebuffer27386`` (``sg13g2_inv_2`` in the routed layout,
a ``sg13g2_buf_4`` named ``rebuffer20444`` in the placed one), which drives the loads of
``u_core.u_cfg.malformed_event``, goes from the net's own driver to a new ``sg13g2_o21ai_1``. Its inputs are ``_035717_`` (``header_word`` inverted), ``_034978_`` (the
NOR4 of the header check on ``word_data``) and ``_035735_`` (the AOI22 that feeds the old
driver). The old driver keeps no load. The new cell takes the island's one
``sg13g2_o21ai_1`` and leaves the rest of the island free. The nearest, ``spare_x2y6_oai21_0``,
stands 51 um from the moved load. The proof passed in both steps: the
changed copy's netlist against the changed RTL, and the cut layout netlist against that netlist,
register by register with every scan flop held in functional mode.

Release 1.2's cut script, which stays with that release's commit, was run on the same change and
layout for comparison. It cut every changed compare pin and copied their cones:

=============================== ============================== ==============================
Figure                          Cut of release 1.2's script    Metal cut
=============================== ============================== ==============================
Cut                             17 pins (16 D, status gate)    1 net, 1 load moved
Cells added                     105 (cone of 134, 29 reused)   1 (``sg13g2_o21ai_1``)
Cells removed                   47                             none
Nets touched                    231                            5
Spare island types              not mapped                     o21ai, 1 of 1
Run time                        53 s                           58 s, then 13 s of proof
Proof against the changed RTL   not run                        equal
=============================== ============================== ==============================

Run times of ``make cut-trial cut-trial-fails`` at ``THREADS=4``: synthesis of the copy 9 s, the
search 58 s (15 s of it the final check), the proof 13 s, and ``cut-trial-fails`` about 50 s;
2 min 17 s in all. The search runs on one thread.

Seen failing
------------

``make cut-trial-fails`` turns the new OAI21 into an AOI21 (an AND for an OR). The re-simulation
reports 17 differing points and the proof ends with 'not equivalent', first difference at
``u_core.u_cfg.malformed[0]``::

    <  sg13g2_o21ai_1 cut_0 (.A1(_035717_),
    >  sg13g2_a21oi_1 cut_0 (.A1(_035717_),
    metal_cut: FAIL: 17 compare points of build/trial/fails/faulty.v differ from build/trial/synth/courser_chip.v
    cut-trial-fails: the re-simulation and the proof found the changed cell

The uncut placed netlist against the changed RTL also ends 'not equivalent' at
``u_core.u_cfg.malformed[0]``, so the proof sees the change.

Two more samples
----------------

Two more changes were run the same way, each with ``CUT_TRIAL_PATCH`` and a ``CUT_TRIAL_DIR`` of
its own:

======================= ============ ==================================== ========== ==========
Change                  Points       Cut                                  New cells  Proof
======================= ============ ==================================== ========== ==========
``count_term``          16           load of ``malformed_event``'s buffer 1 (o21ai)  equal
``discard_term``        17           2 loads of ``table_refused``         2 (inv,    equal
                                                                          nand2)
``hold_gate_term``      1            the framer's hold gate enable        2 (inv,    equal
                                                                          nand2)
======================= ============ ==================================== ========== ==========

The first run of ``discard_term`` failed the proof at ``u_core.u_cfg.table_discards[0]``. The
new NAND2 read ``_045040_``, a net of the ``run_rising`` logic that matched the inverted
``bist_clear`` on every pattern where the counter was sensitive, but not on a register write to
``CONTROL``. The search now takes a net that reads only the leaves of the patched netlist's own
function first, and a net from elsewhere only where it saves two cells. The rerun took
``bist_clear`` through its existing inverter (``net9789``) and passed.

Weak points and what was not run
--------------------------------

* Random patterns find a differing point only where they reach it. The final run saw 16 of the
  17 points that the change moves (``malformed[15]`` needs all lower bits at 1 as well). The cut
  fixed it all the same, since it sits on the shared enable, but a point that is never seen is
  never cut for. The proof is what closes this, and a change seen nowhere ends the search with
  an error.
* A net that fits on the patterns can still differ in a condition that they never meet, as in
  the first ``discard_term`` run. The preference for nets behind the patched function lowers
  the risk, and the proof catches what is left.
* The search knows no placement. It reads ``_035717_``, which then has 8 loads, and gives the new
  cell's output to a ``buf_4``; load, slew and distance to the nearest island are left to the
  fix's own layout step. A cut net with many loads is driven by a ``_1`` spare, and no
  ``buf_2`` is added.
* A change that needs a new register stops the search: a spare flip-flop is taken by hand.
* Release 1.2's change was not searched. The layout netlist of release 1.1 is not kept, and the
  change taken back on the 1.3 layout cannot be synthesized, because synthesis stops when a kept
  enable name (``table_refused``) is gone from the RTL.
* The two further samples ran on the placed netlist only.
* ``CUT_LAYOUT_NETLIST`` takes ``build/flow/final/courser_chip.v`` when it exists, which may be
  older than the placed netlist beside it. Name the netlist where that matters.
* The sample that the second review worked through, a term on the LOST_HOPS count alone, whose
  event ``u_core.lost_valid`` feeds other registers too, was not run.
