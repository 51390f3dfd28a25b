Static drop in the test workloads
=================================

The core grid has Metal1 rails along the rows, Metal5 straps over the SRAMs, TopMetal1 and
TopMetal2 straps at a 75.6 um pitch, and a core ring that five VDD and five VSS pads feed. The
sign-off's own drop check takes the functional workload. The two test workloads are checked by
``make drop``, which runs ``flow/drop.tcl`` once for each workload on the routed layout and then
holds the figures to the limits with ``flow/drop_check.tcl``. The limit is ``ir_drop_pct`` of
the locked limits, 1.6% of the supply on each rail at the workload itself, and 2% at 1.25 times
the heavier workload's load. By default the target reads the routed DEF that ``make route``
writes. You can point it at another layout with ``DROP_DEF`` and at the slow Liberty with
``DROP_CORNER=slow``. Every figure below is an estimate, for the
reasons given under Assumptions.

Method
------

Each run reads the routed DEF with the technology, cell, I/O, bond pad and SRAM LEFs, the
Liberty of the chosen corner, and ``constraints/courser_chip.sdc`` in the workload's own mode
(``shift`` or ``bist``). Wire parasitics are estimated from the placement with the technology
LEF's Metal3 values for signal nets and Metal4 values for clock nets, so no extracted SPEF is
read. The grid keeps the technology LEF's sheet and via resistances.

Activity is set by hand with ``set_power_activity``, and the combinational logic between the
flops takes the rates that the power engine propagates from them. Each net is then solved with
``analyze_power_grid``, fed at the five supply pads of that net. A square as wide as the pad is
centred on each pad, and the solver ties it to the net's TopMetal2 nodes inside it or, where
there are none, to the nearest TopMetal2 node of the net. On this layout the pad straps and the
ring's stripes end short of the squares, so each pad is tied to the nearest node, at the end of
its own strap or on the ring beside it. The worst drop is read from the voltage
of every cell pin on the net, because every sink is a cell pin.

================== ============================================================================
Workload           Activity
================== ============================================================================
Scan shift         All clocks at 25 MHz (40 ns), ``scan_en`` and ``test_mode`` high. Every flop
                   and lockup latch changes with probability 0.5 in each shift cycle (random
                   fill), and so does each ``scan_in``. Functional inputs are held. Every SRAM
                   enable is held low, because ``scan_en`` gates them, so the macros see only
                   their clock.
BIST, group 1      ``clk`` at 118 MHz (8.474 ns), the other clocks at their own periods. Strips
                   S0 to S2 are accessed in every cycle, 5 reads and 5 writes for each address
                   of March C-. The sequencer and the three running collars change at 0.8 per
                   cycle, the rate of the read and write flags. Every other flop holds its value
                   but still receives its clock, and the other eight SRAMs are idle.
================== ============================================================================

Results
-------

Layout of commit 249463b (the saved routed copy), typical corner (1.2 V, 25 C):

============================ ========== ======== ============ ============ ===========
Workload                     Power (mW) Current  VDD drop     VSS drop     Limit
                                        (mA)
============================ ========== ======== ============ ============ ===========
Scan shift                   106.4      88.6     1.111%       0.986%       1.6%
BIST, group 1                92.6       77.2     0.503%       0.530%       1.6%
Scan shift at 1.25 times     133.0      110.8    1.388%       1.233%       2.0%
============================ ========== ======== ============ ============ ===========

The signed-off layout (``make signoff`` of commit 6965aa8, typical corner) draws the same power
and drops more, because its worst VDD pin lies elsewhere:

============================ ========== ======== ============ ============ ===========
Workload                     Power (mW) Current  VDD drop     VSS drop     Limit
                                        (mA)
============================ ========== ======== ============ ============ ===========
Scan shift                   106.4      88.7     1.400%       0.961%       1.6%
BIST, group 1                92.5       77.1     0.524%       0.545%       1.6%
Scan shift at 1.25 times     133.0      110.8    1.750%       1.202%       2.0%
============================ ========== ======== ============ ============ ===========

Its worst VDD pin in both workloads is ``DECAP_623`` at (707, 990) um, 75 um from the SRAM clock
buffer of strip 0, and the sign-off's functional run finds its worst VDD pin there too (0.587%
at (719, 990) um). The slow-corner figures below and the split of the
power are from the layout of commit 249463b and were not run again.

With ``DROP_CORNER=slow`` (1.08 V, 125 C) the power is lower and the drop, as a share of the
lower supply, about the same:

============================ ========== ======== ============ ============ ===========
Workload, slow corner        Power (mW) Current  VDD drop     VSS drop     Limit
                                        (mA)
============================ ========== ======== ============ ============ ===========
Scan shift                   87.5       81.0     1.111%       1.011%       1.6%
BIST, group 1                62.9       58.3     0.429%       0.458%       1.6%
Scan shift at 1.25 times     109.4      101.3    1.389%       1.264%       2.0%
============================ ========== ======== ============ ============ ===========

On that layout both workloads pass at both corners, and scan shift is the heavier. The drop at 1.25 times the load is the
drop at the workload multiplied by 1.25, because the grid is a linear resistive network with
ideal sources, so no second solve is run for it. The worst VDD pin in shift lies at
(1437, 400) um, in the band between strip S3 and the south edge of the core, and the worst in
BIST at (1377, 1217) um, next to the BIST sequencer.

The power reports split the two workloads as follows (watts):

.. code-block:: text

   shift          Internal  Switching    Leakage      Total
   Sequential     3.56e-02   1.45e-03   6.74e-06   3.71e-02  34.8%
   Combinational  2.54e-02   3.48e-02   7.08e-06   6.02e-02  56.6%
   Clock          6.46e-04   1.88e-03   2.50e-06   2.53e-03   2.4%
   Macro          3.91e-03   0.00e+00   2.90e-06   3.91e-03   3.7%
   Pad            2.65e-03   2.20e-05   4.75e-08   2.67e-03   2.5%

   bist           Internal  Switching    Leakage      Total
   Sequential     4.74e-02   2.18e-04   6.81e-06   4.76e-02  51.4%
   Combinational  5.55e-04   1.44e-03   6.86e-06   2.00e-03   2.2%
   Clock          2.95e-03   8.64e-03   2.50e-06   1.16e-02  12.5%
   Macro          3.14e-02   0.00e+00   2.90e-06   3.14e-02  33.9%

In shift, most of the power is in the combinational logic that the random fill toggles. In
BIST, the largest part is the sequential group (47.6 mW), nearly all of it the clock pins of
the 9,439 flops at 118 MHz, because the netlist has no clock gate. Each running strip takes 6.43 mW and each idle strip 1.56 mW, so the
accesses add 4.87 mW per strip against 4.62 mW from the Liberty energies alone (half of 36.0 pJ
and half of 42.3 pJ in each cycle at 118 MHz). The rest is address and data pin energy.

Note that scan shift, at 106 mW, draws more than twice the estimate of about 45 mW for the
functional workload in the plan's Power grid section. That estimate counts about 12 mW for the
flop clock pins, which this run puts at about 47 mW at 118 MHz, so the functional workload is
also likely to be above it.
The sign-off's own drop figure for the functional workload will tell which of the two is the
heavier. Its limit then applies to that one.

Assumptions
-----------

Every figure above is an estimate, for these reasons:

- Activity is set by hand, with no simulation dump. The combinational rates are propagated
  from the flops with the power engine's own model, which takes the signals as independent and
  counts no glitches.
- The Liberty conditions of an SRAM take its enables as independent, and they name only the
  functional enables, not the BIST port's. In BIST, writes are therefore put on port A and reads
  on port B, each enabled half the time. That gives each strip exactly half its read and half
  its write energy in every cycle. It models the busy port of each strip, so it holds for the
  port A and the port B half of the group alike.
- The corner is typical, and the wires are estimated, not extracted.
- The board loads of 5 pF are taken off the outputs, because they hang on the I/O supply. The
  pads' own internal power (2.7 mW in shift) stays in, near the sources.
- The pads are ideal sources at the nearest TopMetal2 node of their net, so the resistance of
  the pad cells, of the north and south VSS straps on TopMetal1, and of the I/O ring's own rails
  is left out. The sign-off instead feeds the grid at its block pins over pads, so its figures
  can differ.

Checks
------

``make drop-fails`` holds the same results to a tenth of the limit (0.16%) and passes only if
the check fails, which it does on all six lines, for example
``FAIL shift at 1.25 times its load VDD drop 1.388% against 0.20%``. The check also fails if a
result file lacks a figure, if a pad, an SRAM pin or the BIST flops are not found, or if the
voltage file holds no pin.

Not checked here: the functional workload, which is the sign-off's own check, current density
and electromigration, and a grid with a pad strap missing. Because each pad is tied to the
nearest node of its net, this script does not notice a missing pad strap. The sign-off's grid
check covers connectivity.
