Clock trees and routing
=======================

The placed design is taken through the clock trees, global and detailed routing and the GDS by
the flow's own stages, with the project's hooks. You run them with ``make route`` and
``make gds``. Each target restarts at the first stage whose hook script or section of
``flow/config.mk`` changed, and every stage leaves its database in
``build/flow/results/ihp-sg13g2/courser_chip/VARIANT``. The sign-off configuration reads the
results at fixed places:

====================================== ==================================================
File                                   Contents
====================================== ==================================================
``build/flow/final/courser_chip.def``  Routed DEF, with fill cells and decaps
``build/flow/final/courser_chip.v``    Routed netlist, pads included
``build/flow/final/courser_chip.gds``  Merged GDS with seal ring and metal fill
``doc/layout_routed.png``              Picture of the routed DEF (``make route-picture``)
====================================== ==================================================

To try routing settings without touching the placement's results, route a copy of the placed
database in a variant of its own::

    make gds FLOW_VARIANT=trial PLACE_VARIANT=base

The runs use seven threads on CPUs 8 to 14 (``ROUTE_THREADS``, ``ROUTE_CPUS``). From the placed
design to the GDS takes about 8 minutes, of which the metal fill takes 4 and detailed routing
one.

Clock trees
-----------

The tree builder runs with clusters of at most 8 sinks, because the kit's fanout limit of 8
also holds on clock nets. ``CTS_ARGS`` replaces the stock options, so the cluster size is given
there again. No distance between tree buffers is set. With 100 um the clk tree
had 47 levels and 3.6 to 4.3 ns of latency at placement, which extraction took to 7 to 8 ns.
Without it the tree has 13 levels and 1.9 to 2.9 ns. The builder spends skew on the data paths,
so the spread between registers is about 0.8 ns, while every register at a port stays within
0.08 ns of its clock's mean.

Each clock gate (``sg13g2_slgcp_1``) is a node of the tree. It gets a tree of its own below
it, and its registers are balanced against the ungated ones. After detailed placement the
placement hook moves each gate to the median of its registers, since global placement leaves it
where its test enable and its enable pull it, on a trial netlist up to 1.3 mm away. The tree
builder then moves the gate to a branch point among its registers. A gate's clock pin is reached
earlier than its registers by the tree below it, by 0.42 to 0.88 ns in release 1.1, and its
enable path gives that up.

The step's last hook (``flow/cts.tcl``) reads the constraints again with the tree built, and
then moves the clock sinks that the plan places:

* Each SRAM gets a buffer of its own that drives all its clock pins. The buffer hangs on the
  SRAM's own branch, at the first level that switches ``SRAM_CLOCK_LEAD`` (0.4 ns) plus a buffer
  ahead of the registers' mean, and moves a level up or down until it is within 0.07 ns. The
  buffer stands beside the tree's driver and drives the long wire itself, so that no branch of
  registers is loaded by it.
* The ``rpt_clk`` divider and the 17 report data registers are split by height into three
  groups of six, each on a leaf buffer, under one driver that settles at the registers' mean.
* Buffers that are left without loads are removed, and then setup and hold are repaired with
  ``HOLD_SLACK_MARGIN`` = 0.1 ns at both corners.

``build/flow/reports/ihp-sg13g2/courser_chip/VARIANT/cts_arrivals.rpt`` lists each SRAM clock
pin's lead, the worst offset of the report and sample capture registers, and for each clock gate
its registers, the clock at the gate and at its registers, and how far the gate stands outside
their box. In the last trial
the SRAMs led the mean by 0.34 to 0.43 ns, the report registers were within 0.08 ns of it and
the sample capture registers within 0.01 ns. In release 1.1 the gated clk registers arrived at a
mean 2.890 ns and the ungated ones at 2.879 ns, and every gate stood within 4 um of its
registers' box.

Routing
-------

Signals use Metal2 to Metal5 on the tracks and layer adjustments of the floorplan (0.65 on
Metal2, 0.5 on Metal3, 0.15 above). Global routing runs in three repairs, each followed by an
incremental route:

1. The stage's own repair of slew and capacitance, then of timing, with 45% margin on
   capacitance and 20% on slew (``flow/route_global.tcl``). Extraction after detailed routing
   read up to 44% more load than the global routes on long nets of small drivers. Without the
   margin one inverter's net of 850 um came out at 433 fF against the limit of 300 fF.
2. After the stage, slew and capacitance again with the same margins, since timing repair
   rebuffers nets after the first repair, and two of its nets came out 2.6 and 3.6% over the
   limit (``flow/route_global_repair.tcl``).
3. Timing once more on the new routes. The slew repair strings buffers along long nets, and one
   of them is the raw ``rst_n``, which test mode uses as data under a bound of one clock period.

After detailed routing, ``flow/route_repair.tcl`` extracts the routed wires, repairs
capacitance with 15% in hand, and routes again only the nets of cells that were added, resized
or moved. The margin covers sign-off's slow-corner extraction, which reads about 11% more than
the nominal rules. Slew keeps no margin there, because with 15% the repair strung six more
buffers along the raw reset, which then missed its bound by 1.5 ns. Timing is not repaired on
these wires, since the extraction counts the metal of each input pad's pin as 1.5 pF of wire.
Antennas are repaired after global routing and again after detailed routing.

Hold repair after routing
-------------------------

A stage of its own (``flow/route_hold.tcl``, ``make hold``) follows detailed routing and writes
``5_4_hold.odb``, which the final report and the DEF take in place of the routed database. It
extracts the routed wires and reads them at both corners without the nets from the ports to
their pads, since the extraction counts the metal of each bond pad and pad pin as about 1.8 pF
of wire there, which sign-off leaves out. With those nets the scan inputs' setup read 6 ns short
and their hold 0.06 ns too low. Each endpoint below ``ROUTED_HOLD_MARGIN`` (0.1 ns) of hold
slack then gets a delay cell in front of it, the smallest of ``ROUTED_HOLD_CELLS`` that lifts it
to the margin, as long as its setup slack keeps ``SETUP_SLACK_MARGIN``. Every cell that was
there is locked, only the fill cells are taken out to make room, and the new nets are routed
again. ``remove_fillers`` is not used, because it also removes the decaps.

In release 1.1 the stage finds one endpoint, the first flop of chain 3 behind ``scan_in[3]``,
at +0.073 ns. A ``sg13g2_buf_1`` lifts it to +0.109 ns, with setup at +0.133 ns, both in the
stage's own reading. Sign-off reads that endpoint 0.09 ns worse for hold, mostly because its
capture clock arrives 0.075 ns later there, and 0.01 ns worse for setup. The sign-off of the
repaired layout gives hold +0.019 ns and setup +0.120 ns at this one path, the worst of the
chip for both (``record run c712701``, ``runs/signoff.rst``). A larger cell would break setup:
in the functional, capture and BIST modes the path from ``scan_in`` to the flop's scan input is
bounded by one core clock period from the pin's 40% input delay, without credit for the clock
tree, and ``sg13g2_dlygate4sd1_1`` costs about 0.26 ns at the slow corner.

Before detailed routing, ``flow/route_decap.tcl`` solves the core supply and puts decaps
where it sags most, 7,000 um2 of gate area in about 2,900 cells. After detailed routing the
rows are closed with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, since decap cells placed
after routing break the kit's rule M1.b.

GDS
---

``make gds`` streams the final DEF with the cells', pads', bond pads' and SRAMs' layouts and a
seal ring that a run-time copy of the kit's ``sealring.py`` draws for the die of
``flow/config.mk``. A run-time copy of the kit's ``filler.py`` then fills Metal1 to TopMetal2
with ``-rd no_activ``, which takes 4 minutes. Its Activ and GatPoly step is left out because it
had not ended after half an hour on a die of this size. ``flow/fill_activ.py`` fills those two
layers instead, in about 10 seconds. It keeps 1.5 um clear of the outline of every cell that
has devices or wells, so that no device layer is read, and of the seal ring's own device layers,
and fills the rest of the area inside the seal ring on a fixed raster of 5 um:

============================ ================= ========= ===================================
Shape                        Size (um)         Gap (um)  Added on the delivered GDS (mm2)
============================ ================= ========= ===================================
Activ square                 3.4 x 3.4         1.6       0.809
GatPoly bars on each square  two of 4.1 x 1.1  0.9       0.631
GatPoly bar where no square  5.0 x 1.4         1.1       0.015
fits
============================ ================= ========= ===================================

The bars of a square reach 0.35 um beyond two of its sides and stand 0.15 um inside the other
two. A GatPoly fill bar that ends on an Activ fill square needs an end cap of 0.18 um (GFil.j),
and the first GDS broke that rule 9,616 times, because the bars lay on a raster of their own.

The kit's metal raster keeps 1.5 um between its squares, which left four 800 um windows on
Metal2 and three on Metal5 below the 25% that the density rules ask, all over the SRAM
columns and the lane channels. ``flow/fill_gaps.py`` then fills the gaps on Metal3 to Metal5
with 1 um squares 0.42 um apart, keeping clear of the pads and, below Metal5, of the SRAMs,
whose bit cells the kit's GDS leaves out. On the first GDS, two Metal2 windows over the eastern
SRAMs still read 24.3% and 23.3% (M2Fil.h), so Metal2 is filled afresh. The kit's Metal2 fill is
taken out, and the gaps get squares of 2.0 um, then 1.4 um, then 1.0 um, 0.42 um apart. These
sizes were chosen on a copy of the two windows, filled with Metal2 alone, where a probe that
counts drawn and fill Metal2 (about 1.5 points above the kit's check) read:

========================= ============== ==============
Square sizes (um)         Window at y =  Window at y =
                          400 um (%)     800 um (%)
========================= ============== ==============
Kit fill, then 1.0        25.8           24.9
4.5, 2.0, 1.0             28.2           27.1
4.5, 3.0, 2.0, 1.5, 1.0   28.3           27.1
3.0, 1.5, 1.0             29.3           28.4
2.5, 1.0                  29.1           28.4
2.0, 1.5, 1.0             29.2           28.5
2.0, 1.0                  29.4           28.7
1.5, 1.0                  28.6           27.7
2.0, 1.4, 1.0             29.9           29.3
========================= ============== ==============

Squares of 1.4 um fill gaps too narrow for squares of 2.0 um. The step
takes about 10 minutes. The kit's density check, run by hand on a GDS that the fill scripts of
commit 2face14 made from the routed layout of commit ee9e813, found no window outside its limits
and these global figures, against those of sign-off 4e4adb1:

========== ============ ============ ============
Layer      Sign-off     Commit       Limits (%)
           4e4adb1 (%)  2face14 (%)
========== ============ ============ ============
Activ      42.09        42.10        35 to 55
GatPoly    20.59        17.88        15 or more
Metal1     43.64        43.66        35 to 60
Metal2     38.60        36.32        35 to 60
Metal3     47.32        48.05        35 to 60
Metal4     48.46        49.41        35 to 60
Metal5     47.82        48.82        35 to 60
TopMetal1  49.29        49.29        25 to 70
TopMetal2  42.32        42.32        25 to 70
========== ============ ============ ============

Metal2 lost 2.3 points globally, since the new fill covers less area in all than the kit's fill
with its 3.5 um squares did. It stays 1.3 points above its minimum.

``flow/finish_gds.py`` last copies any pin shape
of the top cell that the drawn metal does not cover onto it. The stream maps every pin to both
the drawing and the pin datatype, so it has copied none so far.

Runs
----

Each run is named by its flow variant and by the last commit of the placement's scripts before
the placed database was copied. Setup and hold are sign-off's (``signoff run`` with
``--only slack,electrical,clocks``) on the routed DEF, over all modes and corners. Overflow is
the global router's, in tracks above the adjusted capacity, after its first pass and at the end
of the stage. Every overflow left at the end was on edges that still had free tracks. DRC is the
count of detailed-routing violations at the end.

========== ========== =========== ========== ========== =========== ========== =========
Run        Placement  Setup WNS   Setup TNS  Hold WNS   Overflow    Router DRC Std cells
                      (ns)        (ns)       (ns)       (tracks)               (um2)
========== ========== =========== ========== ========== =========== ========== =========
route      a8c98e4    not signed  not signed not signed 1,587 / 514 30         1,145,420
ctc        6f53c84    -3.274      -8.424     -0.421     218 / --    0          1,164,260
ctc2       6f53c84    -3.287      -8.444     -0.419     218 / 191   0          1,163,810
t4         ea2e09d    -1.287      -5.054     +0.094     101 / 90    0          1,166,250
final1     8c84cdf    +0.298      0          +0.063     94 / 103    0          not kept
final4     2129248    -1.138      -150.9     +0.075     83 / 31     0          1,169,490
final6     2129248    +0.321      0          +0.075     83 / 31     0          1,169,260
========== ========== =========== ========== ========== =========== ========== =========

The first run used a tree distance of 100 um. Its 30 violations all lay in the supply straps
from the pads to the core ring (TopVia2 cuts and TopMetal1), which the floorplan's later straps
no longer draw. Its timing was not signed off, because the extracted tree latency of 7 to 8 ns
had already decided the tree setting.

In ``ctc`` and ``ctc2``, which differ only in the margin at global routing, every setup miss was
on four scan inputs fed from a clk lockup latch and every hold miss on the 20 sample inputs in
the test modes. In ``t4`` the misses were on six scan inputs, which the flow's hold repair had
padded with delay cells. The constraints have since bounded these paths for each mode, and the
later runs do not miss them.

``final1`` to ``final6`` start from the placement that is recorded as final, ``final4`` and
``final6`` with the signal ports on Metal5. ``final1`` passed by luck: in ``final2`` and
``final4``, with the same settings and only the tree step changed, the raw ``rst_n`` missed its
bound of one clock period in the ``capture`` mode by up to 1.47 ns, at up to 1,067 endpoints
of the configuration decoder. Its path crosses the die twice, and the repairs of slew after
timing repair had added about ten buffers to it. ``final6`` repairs timing once more after
those repairs and keeps no slew margin on the extracted wires, and passes every mode and
corner.

``final6`` is the delivered layout. Its sign-off figures:

=================================== ============
Figure                              Value
=================================== ============
Setup slack, slow corner (ns)       +0.321
Hold slack, fast corner (ns)        +0.075
Clock latency, clk (ns)             2.047
Clock skew, clk (ns)                0.746
Port-register skew, worst (ns)      0.594
Clock slew at registers, typ (ps)   60.6
Electrical items passed             37 of 37
Clock items passed                  44 of 44
Standard cells                      71,137
=================================== ============

With the sign-off's slow-corner parasitics of ``final6``, the registers' mean clk arrival is
2.215 ns and the SRAM clock pins lead it by 0.362 to 0.572 ns. Strips 0 and 2 lead by 0.566 and
0.572 ns, more than the 0.5 ns of the plan, though the tree step had put them within it on its
own wire estimate.

SRAM clock trim
---------------

The long wires from the SRAM buffers beside the tree's driver to the far strips come out slower
once extracted than on the tree step's estimate. The repair hook after detailed routing
(``flow/route_repair.tcl``) therefore measures each SRAM's lead on the extracted wires. An SRAM
more than 0.05 ns off the aim of 0.4 ns gets the driver size and, where it still leads too far, a
delay cell ahead of its buffer, whichever comes nearest the aim without a clock slew above
0.35 ns at its pins. The touched nets are routed again with the hook's other repairs. On the
layout of commit 1dc8224, rerouted from its global routes with the trim (run ``eco f23ba6e``,
nominal extraction in the hook)::

    route_repair: sram_clock_0_buffer leads by 0.518 ns, now 0.374 ns as sg13g2_buf_16 behind sg13g2_buf_1, slew 0.168 ns
    route_repair: sram_clock_1_buffer leads by 0.326 ns, now 0.326 ns as sg13g2_buf_8, slew 0.069 ns
    route_repair: sram_clock_2_buffer leads by 0.509 ns, now 0.389 ns as sg13g2_buf_1 behind sg13g2_buf_1, slew 0.320 ns
    route_repair: sram_clock_3_buffer leads by 0.434 ns, kept

Strip 1 leads too little for the band, and no driver size gives it more. ``make clock-check``
on the sign-off's slow-corner parasitics (``signoff run --only parasitics,slack,clocks,electrical``)
of the same run reads:

=============================== ================= ==================
Figure                          sign-off 1dc8224  run ``eco f23ba6e``
=============================== ================= ==================
SRAM lead, strip 0 (ns)         0.555             0.382
SRAM lead, strip 2 (ns)         0.561             0.461
SRAM lead, all SRAMs (ns)       0.351 to 0.561    0.354 to 0.477
clk insertion delay (ns)        2.074 to 2.301    2.070 to 2.301
Setup slack, all modes (ns)     +0.321            +0.161
Hold slack, all modes (ns)      +0.075            +0.077
=============================== ================= ==================

Setup loses 0.16 ns, since the SRAM read paths of stage 1 launch later. The paths into the SRAMs
have several nanoseconds to spare.

A lead can also come out short, as strips 0, 1, 2 and 5 did on the first layout with clock gates
(``runs/clock_gates.rst``). No driver size gives it more, so before the trim the hook hangs such
an SRAM's buffer on the first level further up its branch whose driver switches early enough for
the aim, routes and extracts the changed nets again, and then trims every SRAM as above. It ends
by printing each lead on the final wires.

The trim and ``make clock-check`` take the registers' latency from ``flow/clock_latency.tcl``.
When that code was shared, the layout of commit 6965aa8 was rerouted from its global routes, and
the routed DEF and netlist came out byte for byte the same.

Not run or not checked
----------------------

On ``final6`` sign-off's routing check passed all 6 items (router rules, opens, shorts, wires
inside the die, top layer) and its antenna check passed. The kit's density check on the
delivered GDS passes every global density and every window but one::

    M2Fil.h  window (1600, 800) - (2400, 1600) um: Metal2 24.949%, at least 25% wanted

That window covers the east ends of strips S3 to S5, where no fill goes over the SRAMs, and the
east band. It is the one density marker left, 0.05 points short.

* The DRC and LVS decks, and the power and drop checks of sign-off, were not run on ``final6``.
  On the trial ``ctc`` the DRC deck's back-end markers were all ``Pad.fR``, which sign-off notes
  and does not count, and the front-end rules passed.
* The global router ends with 31 tracks of overflow on ``final6``, all on edges that still have
  free tracks, and detailed routing closes with no violation.
* The flow's own final report reads setup of -16 ns on these layouts. Its extraction counts the
  metal of each input pad's pin as 1.5 pF of wire, so it is not used here.
