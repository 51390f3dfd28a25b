Re-spin of release 1.3
======================

Release 1.3 runs the whole flow again on release 1.2's function, with the same floorplan and
spare cells in the base (Courser-CSD specification, section Spare cells). This record gives the
runs that decided it: the first synthesis with the kept enable nets, three routed layouts whose
sign-off timing failed and what mended each, and the layout that was released.

First synthesis
---------------

The sources took release 1.2's patched RTL and testbench, and synthesis kept 57 enable nets
under their RTL names. Without the kept nets the script gave release 1.2's netlist byte for byte.
With them (commit fcf1712):

=============================== ================= ====================
Synthesis                       Cells             Worst internal slack
=============================== ================= ====================
Release 1.2, no kept nets       62,324            -0.62 ns
Kept gate enables only          62,257            -0.96 ns
Kept counter events only        61,818            -2.16 ns
All 57 kept (release 1.3)       61,737            -1.75 ns
=============================== ================= ====================

The slacks are the synthesis's own estimate without wires or repair, and every worst path lies
in the lanes' second multiply, which no kept net touches. Runs with four tries and with high
effort gave -1.53 and -1.43 ns. The figure follows the whole mapping, so the netlist with all 57
nets was taken, and its placement was judged instead: +0.251 ns in func at placement, against
+0.311 ns for release 1.1's layout (``make placed-report``).

First routed layout
-------------------

The first layout placed 68 islands, with two ``tck`` spare flops (one by the ``tck`` pad) and the
``smp_clk`` spare by its pad (commit 6548a94's first form). The sign-off's timing
(``signoff run --only slack,electrical,clocks``) met every functional path but one scan link::

    fail setup/capture/slow_1p08V_125C: -0.04948 ns (at least 0), scan_in[2] to
        u_core.g_lane[1].u_lane.last_im_sum[3]$_DFF_P_/SCD

The path is bound to one core clock period less the 40% input delay (Courser-CSD constraints,
scan ports), while its hold in shift is checked against the whole core clock tree at the fast
corner (1.30 ns). Hold repair ahead of routing put five ``sg13g2_dlygate4sd3_1`` cells on it,
3.28 ns at the slow corner and 1.17 ns at the fast one, which overshot. The second review (N3)
and the spare reach report then showed the pad-side ``tck`` and ``smp_clk`` spares far from the
TAP and the FIFO, and the link's reset without a spare (N2), so the islands changed before the
timing was mended.

Second routed layout
--------------------

With 61 islands, the link flop and the domain flops beside the FIFO and the TAP, the flow's own
timing after routing read -0.127 ns in lane 0, and the sign-off read::

    fail setup/func/slow_1p08V_125C: -0.51479 ns (at least 0),
        u_core.g_lane[0].u_lane.second_twiddle_diff[11]$_DFF_P_/Q to
        u_core.g_lane[0].u_lane.last_im_sum[20]$_DFF_P_/D
    fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_core.u_bin_store.u_strip3.u_macro/B_DIN[30] 0.7333 ns (at most 0.5952)

In the path, a ``sg13g2_nand2_1`` drove a 600 um net to the lane's last adder at a slew of
1.63 ns (175 fF). The flow extracts wires at the rules' nominal capacitance and the sign-off at
1.12 times it for the slow corner, and a weak driver on a long net turns that into 0.39 ns.
The slew miss came from the hold repair after routing, which put a buffer for
``B_DIN[30]`` at the macro's corner, 700 um from the pin.

Fix (commit 3dd4417), in the routed hold stage: delay cells are placed at the pin itself; on
every endpoint below the setup margin the largest delay cells of its worst path are taken a size
down while hold keeps its margin; setup is repaired on the extracted wires; and cells that the
repair resized are legalized with the new ones before their nets are routed again. The stage
resized six cells and changed one delay cell. The flow's worst setup after routing went from
-0.127 to +0.061 ns.

Third routed layout
-------------------

The sign-off's timing of the third layout passed every item::

    PASS  electrical   37 of 37 items passed, 91 s
    PASS  slack        78 of 78 items passed, 91 s
    PASS  clocks       44 of 44 items passed, 166 s
    figures: period_ns=8.474 setup_slack_ns=0.056375 hold_slack_ns=0.058399

Its worst setup, +0.056 ns in func, capture and bist, was again a scan input, ``scan_in[2]`` into
the first flop of chain 2 (``u_core.g_lane[0].u_lane.last_re_carry[31]``), while the flow's own
timing gave that path 0.191 ns of hold. The trade after routing had left it, because taking its
largest delay cell one size down would have cost about 0.12 ns of hold at the fast corner, below
the 0.1 ns margin. A ``sg13g2_buf_1`` on the path costs 0.04 ns at the fast corner and 0.12 ns at
the slow one, so the trade may now take the smallest delay cell out as well, and puts it back if
hold falls below the margin (commit 888ed3f). It took one ``buf_1`` out at two scan inputs, and
the flow's timing of ``scan_in[2]`` went from setup +0.053 and hold +0.191 ns to +0.144 and
+0.156 ns. The sign-off's timing of that layout (``signoff run --only slack,electrical,clocks``)
then gave::

    PASS  electrical   37 of 37 items passed, 140 s
    PASS  slack        78 of 78 items passed, 142 s
    PASS  clocks       44 of 44 items passed, 243 s
    figures: period_ns=8.474 setup_slack_ns=0.096568 hold_slack_ns=0.058399

================== ================== ======================================================
Mode               Worst setup (ns)   Worst path without the scan inputs
================== ================== ======================================================
func               +0.097             +0.097, the core reset's recovery at
                                      ``u_core.u_cfg.threshold[11]``
capture            +0.105             +0.389, the delay line's SRAM read into its collar
bist               +0.097             +0.097, as in func
shift              +13.787            +13.787, lane 0 to ``scan_out[1]``
================== ================== ======================================================

The worst hold, +0.058 ns, is ``scan_in[1]`` into chain 1 in shift at the fast corner. This is
the layout that was released, which is not signed off while the mutant draw's 'tool:' row
stands.

Base-layer trial
----------------

``make base-layer-trial`` copies the final database into a layout variant of its own, gives one
net (``u_core.u_cfg.status_enable``, a kept gate enable) a rule of twice the width and spacing,
takes out its wires and routes it again with every cell left as it was, then writes the final
views, merges the GDS and fills it as ``make gds`` does, into ``build/trial/base_layers``. Routed
again with no change, the net took exactly its old wires and the DEF equalled the release's byte
for byte, so the wider rule is there to make its metal differ. The configuration of the trial is
``tests/cases/trials/base_layers.toml``, a level of its own that is never released. Its
``[frozen]`` table starts from the final DEF and keeps::

    keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
    layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

On the final layout of release 1.3::

    reroute_trial: u_core.u_cfg.status_enable routed again, 86.5 um before, 96.4 um after
    reroute_trial: 214173 cells unchanged
    PASS  frozen       11 of 11 items passed, 92 s
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/Cont: 0 changes
            pass layer/TopMetal1: 0 changes
            pass layer/TopMetal2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The sign-off counts two nets routed again: the net itself and one neighbour that the router moved
around the wider wire. The sign-off reads Activ and GatPoly from no layer of the routed view, so
``layers`` cannot name them; their fill is drawn from the cell outlines alone, which
``base_layers`` holds. The trial changed no cell, so it shows that a change of wiring keeps the
base as the flow draws it, not that a fix with spare cells routes clean.

Record run 04cfb44
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on that layout (routed DEF with SHA-256 prefix
c7ac6ecf5cd4) at commit 04cfb44 and wrote ``runs/signoff.csv``. Outside a release the sign-off
also runs the kit's extra DRC rules, which took 92 minutes of the run::

    PASS  equiv        6 of 6 items passed, 192 s
    PASS  bench        16 of 16 items passed, 229 s
    PASS  slack        78 of 78 items passed, 289 s
    PASS  power        5 of 5 items passed, 1620 s
    PASS  ir           2 of 2 items passed, 1794 s
    PASS  rtl          6 of 6 items passed, 1912 s
    PASS  lvs          25 of 25 items passed, 2049 s
    PASS  gatesim      22 of 22 items passed, 2294 s
    PASS  drc          3 of 3 items passed, 5504 s
    PASS  faults       2 of 2 items passed, 224 s
    figures: ... synth_cells=61706 ... power_mw=66.28 period_ns=8.474 setup_slack_ns=0.096568 hold_slack_ns=0.058399 ...
    SIGNOFF OPEN courser_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, record

The mutant draw was 25 of 30 with release 1.2's five survivors, the listed 'tool:' row. No
structure, equivalence or electrical check flagged a spare cell, so none is listed under the
sign-off's allowances. Every own check passed on the same layout.

Before and after
----------------

Release 1.2's figures are those of its ECO level in ``release run 7e89cf5``; release 1.3's are
from ``record run 04cfb44`` and its own checks. Slacks are in ns, at the slow corner unless named.

======================================== ========================== ==========================
Figure                                   Release 1.2                Release 1.3
======================================== ========================== ==========================
Setup, func and bist                     +0.120 (scan input)        +0.097 (reset recovery)
Setup, capture                           +0.120                     +0.105 (scan input)
Setup, shift                             +13.760                    +13.787
Setup, func at typical and fast          +1.417, +1.309             +1.197, +1.177
Setup without the scan inputs            +0.377 func, capture, bist +0.097 func and bist,
                                                                    +0.389 capture
Hold, shift at fast                      +0.019 (``scan_in[3]``)    +0.058 (``scan_in[1]``)
Hold, func, capture, bist at fast        +0.100                     +0.101
Hold, func at slow                       +0.364                     +0.293
Recovery, core reset                     +0.754                     +0.097
Workload power, typical                  65.86 mW                   66.28 mW
Drop, functional workload                0.390% VDD, 0.416% VSS     0.395% VDD, 0.416% VSS
Drop, functional at 1.25 times           0.488% VDD, 0.520% VSS     0.493% VDD, 0.520% VSS
Drop, scan shift (typical, slow)         0.199%, 0.208%             0.188%, 0.196%
Drop, BIST group 3 (typical, slow)       0.264%, 0.267%             0.312%, 0.318%
Skew, clk registers (gated)              0.317 ns (0.207)           0.414 ns (0.367)
SRAM clock lead                          0.369 to 0.462 ns          0.371 to 0.493 ns
Clock gate enables, setup and hold       +0.659, +0.358             +0.513, +0.325
Cells synthesized                        62,293                     61,737 (61,706 as the
                                                                    sign-off counts them)
Spare cells                              none                       857 in 61 islands,
                                                                    11,037 um2
Cell area of the layout                  1,192,086 um2              1,203,530 um2
Utilization, before scan flops and       53.6%, 61.0%               53.9% (spares apart),
spares, and as placed                                               61.8%
Chain lengths                            1,182 to 1,183, 3 latches  1,190 to 1,191, 3 latches
Wire length                              3.570 m                    3.628 m
DRC markers, LVS                         0, 25 of 25                0, 25 of 25
======================================== ========================== ==========================

The figures that are worse than release 1.2's, and their causes as far as they were traced:

* Setup in func and bist, and recovery: the core reset's recovery at
  ``u_core.u_cfg.threshold[11]`` is the worst path. The reset net from the test-mode bypass now
  also reaches the spare flops of 61 islands spread over the core, and its buffer tree runs
  through about thirty buffers to the configuration unit, many of them ``buf_1`` that repair
  strung on. Release 1.2's worst recovery (+0.754 ns) was on the tree that release 1.1 built
  without the spares.
* Setup at the typical and fast corners, hold at the slow corner and the enables' margins: these
  follow the new placement, clock tree and repair. Each stays far from its bound.
* Power (+0.42 mW): the 64 spare flops' clock pins and their share of the tree, about 0.32 mW by
  the estimate, and a clock tree and wires rebuilt for 64 more sinks.
* Drop in BIST group 3 (+0.05 points on VSS): the queue's load sits at another place of the
  grid after the new placement. It stays far under the 1.6% limit.
* Clock skew: the tree was built again with the spare flops as sinks in every island, several
  of them away from other registers, and the gated branches spread more than in release 1.1's
  tree. The sign-off's clock checks and the SRAM leads pass.
* Cell area and utilization: the spares add 11,037 um2 (0.6 points of the free area).

What was not run: the kit's extra DRC rules ran in the record run only, since a release leaves
them out. The base-layer trial and the cut trial are not part of ``make signoff``.
