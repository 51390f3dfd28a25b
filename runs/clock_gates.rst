Layout with clock gates
=======================

An earlier cut of release 1.1 put 92 clock gates (``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper) into the
RTL. Synthesis keeps all of them and gives 62,309 cells (61,905 in 1.0). Of the 9,211 ``clk``
registers 6,067 lie below 84 gates, and the 160 FIFO entries of ``smp_clk`` below 8 gates. The
layout was built with ``make synth`` and ``make gds`` at the flow's own thread counts, and timed
with ``signoff run --only parasitics,slack,clocks,electrical`` in a folder of its own, followed by
``make clock-check`` and ``make enable-check`` on that run's parasitics.

Clock tree
----------

The gates are nodes of the tree (``runs/routing.rst``). The tree step's report reads::

    cts: clk gates: 84, 6067 registers below them at a mean 2.890 ns, 3144 ungated at 2.879 ns
    cts: smp_clk gates: 8, 160 registers below them at a mean 1.792 ns, 42 ungated at 1.783 ns
    cts: gates: worst 4 um outside the box of their registers

Each gate's clock pin leads its registers by 0.42 to 0.88 ns (median 0.65 ns). The tree costs
0.3 ns of insertion delay against 1.0 (clk mean 2.886 ns against 2.577 ns at the tree step).

SRAM clock lead
---------------

In the first run strip 0 missed the plan's window. Route repair could only shorten a lead, and
four SRAMs came out short on the extracted wires::

    route_repair: sram_clock_0_buffer leads by 0.267 ns, now 0.267 ns as sg13g2_buf_8, slew 0.051 ns
    clock_check: FAIL sram_lead/u_core.u_bin_store.u_strip0.u_macro: lead 0.208 to 0.208 ns, wanted 0.30 to 0.50

Route repair now hangs such a buffer further up its branch before it trims. In the second run it
raised strips 0, 1, 2 and 5, trimmed strips 0, 3, 5 and line 0 back down, and every lead landed
inside the window:

=============================== ================ ================
Lead at sign-off's slow corner  First run        Second run
=============================== ================ ================
Strip 0 (ns)                    0.208            0.351
Strip 1 (ns)                    0.322            0.422
Strip 2 (ns)                    0.303            0.411
Strip 5 (ns)                    0.350            0.404
All 11 SRAMs (ns)               0.208 to 0.459   0.351 to 0.425
``make clock-check``            FAIL             PASS
=============================== ================ ================

Setup and hold were the same in both runs.

Clock arrivals
--------------

``make clock-check`` on the second run, slow corner:

=========== ========== ==================== ========= =========
Clock       Registers  Insertion delay (ns) Mean (ns) Skew (ns)
=========== ========== ==================== ========= =========
clk, all    9,211      2.674 to 3.059       2.835     0.385
clk, gated  6,067      2.723 to 3.054       2.824     0.331
clk, rest   3,144      2.674 to 3.059       2.857     0.385
smp_clk     202        1.725 to 1.774       1.745     0.050
=========== ========== ==================== ========= =========

In the release run of 1.0 the clk registers spread by 0.304 ns. The wider spread lies in the
ungated registers, and the tree builder spends skew on the data paths, so it is left as it is:
every port register stays within sign-off's bound, and setup and hold are met.

Enable timing
-------------

``make enable-check``, worst slack over the 92 enables:

======== ============== ============= ============== =============
Mode     Setup, slow    Hold, slow    Setup, fast    Hold, fast
======== ============== ============= ============== =============
func     +1.206         +0.903        +5.514         +0.312
shift    +32.732        +0.903        +37.040        +0.312
capture  +1.206         +0.903        +5.514         +0.312
bist     +1.206         +0.903        +5.514         +0.312
======== ============== ============= ============== =============

The worst setup ends at the detector's item test gate (``u_gate_tested``), the worst hold at the
read gate of delay line collar 0. ``make enable-check-fails`` sees both checks fail when the clk
uncertainty is raised past the period.

Chains
------

``make check-chains scan-sim`` on the placed netlist and ``make scan-final`` on the routed one
pass: 8 chains of 1,182 and 1,183 flops, 3 lockup latches as in 1.0, and 9,553 scan flops and
clock gates on ``scan_en``. The 6,067 gated ``clk`` flops and 160 gated ``smp_clk`` flops stand
in the chains as flops of their own clock, so the gates add no lockup latch.

Figures
-------

=================================== ================ ================
Figure                              Release 1.0      Release 1.1
=================================== ================ ================
Placed WNS, 4 modes, slow (ns)      +0.262           +0.119
Placed hold, ideal clocks (ns)      -0.566           -0.470
Setup slack, all modes (ns)         +0.064           +0.044
Hold slack, all modes (ns)          +0.045           +0.033
Global route overflow (tracks)      205              46
Router DRC violations               0                0
DRC deck, counted violations        0                0
LVS items passed                    25 of 25         25 of 25
Cell area without macros (um2)      1,170,522        1,186,686
=================================== ================ ================

The placed figures come from ``make placed-report`` with ideal clocks, on 1.0's placed database
and on this one, and hold is repaired after the tree. TNS is 0 in every mode at both stages. The
worst placed paths are the SRAM read paths into the BIST collars, as in 1.0.

The DRC and LVS decks ran on the second run's GDS with seal ring and fill
(``signoff run --only drc,lvs``). DRC left only the 987 ``Pad.fR`` markers where a bond pad meets
its I/O cell, which sign-off does not count, as in 1.0.

Not run
-------

Equivalence, the bench on the netlists, power and drop, the capture simulation and the other own
checks were not run on this layout, so it is not signed off.

Final layout, 38 gates
----------------------

The RTL then joined each unit's per-channel gates into one (``runs/gating.rst``), which leaves 38
gates: 37 on ``clk`` over 6,067 registers and one on ``smp_clk`` over the 160 FIFO entries. The
layout of the record run of release 1.1 (DEF prefix 4d157db12c7f) gave, on that run's
parasitics:

=========== ========== ==================== ========= =========
Clock       Registers  Insertion delay (ns) Mean (ns) Skew (ns)
=========== ========== ==================== ========= =========
clk, all    9,211      2.841 to 3.158       3.019     0.318
clk, gated  6,067      2.914 to 3.116       3.014     0.201
clk, rest   3,144      2.841 to 3.158       3.028     0.318
smp_clk     202        1.743 to 1.760       1.755     0.017
=========== ========== ==================== ========= =========

Every SRAM leads by 0.367 to 0.463 ns (``CLOCK PASS``). ``make enable-check`` gives the worst
enable slack over the 38 gates as setup +0.908 ns (slow corner, func, capture and bist, at the
record gate ``u_cfg.u_gate_records``) and hold +0.358 ns (fast corner, at the read gate of strip
collar 4). The chain check passed with 9,499 scan flops and gates on ``scan_en`` and three lockup
latches, and setup closed at +0.126 ns. Hold misses by 0.017 ns at one scan input
(``runs/signoff.rst``). The hold repair after routing later mended it with one delay cell, and on
that layout (``release run 63ed0ca``) the clk skew is 0.317 ns and the SRAMs lead by 0.368 to
0.464 ns, with the enable slacks unchanged.
