First placements
================

The full netlist was placed on the pad ring, macro bands and grid of the layout flow, from the
floorplan through detailed placement, with the scan flops swapped in and, from the last runs on,
the chains stitched after global placement. Each run below is named by the commit of its flow
scripts. You can repeat the last one with ``make place`` and ``make placed-report``, which write
the placed DEF to ``build/flow/placed/courser_chip.def`` and the reports quoted here to
``build/flow/reports/ihp-sg13g2/courser_chip/base``. The picture ``doc/layout_placed.png`` is the
cell-density view that ``make placed-report`` draws of the last run.

Runs
----

========== ========== ======== ============ ========== ========== ========== ============ ===========
Run        Synth      Die (um) Core (um)    Std cells  WNS func   TNS func   Overflow     Tightest
           cells                            placed     (ns)       (ns)       (tracks)     gcell
========== ========== ======== ============ ========== ========== ========== ============ ===========
316a787    904,981    2640 x   1920.96 x    1,081,544  not timed  not timed  4,109        128%
           um2        2400     1697.22      um2        by mode    by mode
dc6d0bc    904,981    2640 x   1920.96 x    1,082,222  -1.195     -16.086    2,181        106%
           um2        2400     1697.22      um2
15c50db    933,883    2640 x   1864.80 x    1,115,176  -1.667     -13.592    307          96%
           um2        2480     1780.38      um2
corridor   924,357    2640 x   1853.76 x    not kept   -1.069     -12.839    6,770        161%
trial      um2        2480     1780.38
9ea589f    918,119    2640 x   1846.56 x    1,092,057  -1.036     -13.475    1,033        102%
           um2        2480     1780.38      um2
6f53c84    955,458    2640 x   1889.28 x    not kept   -1.882     -6.394     451          122%
           um2        2480     1780.38
db13787    955,458    2640 x   1889.28 x    1,133,976  -1.506     -6.563     254          106%
           um2        2480     1780.38      um2
8c84cdf    958,181    2800 x   1892.64 x    1,132,648  +0.265     0.000      1            108%
           um2        2480     1780.38      um2
========== ========== ======== ============ ========== ========== ========== ============ ===========

The netlist changed between most runs as the RTL was completed, so only runs on the same netlist
compare directly: the last two differ only in the front-end rows. Timing is at the slow corner
with ideal clocks, the placement's wire estimate, 5% derates both ways and 0.25 ns of setup
uncertainty, read from the sign-off constraints of each mode. Overflow is the global router's
demand above its adjusted capacity (the final total for the first three runs, the last iteration
for the others). No run was routed, so there is no DRC count from routing.

Die height
----------

The synthesized cells grew from 905,000 to 934,000 um2 between the first netlists. At 52% of the
free area that needs a core of 3.33 mm2, while the 2,400 um die leaves at most 1941.6 by 1697.2 um
(3.30 mm2) inside the pad ring and core ring. The die was therefore made one pad pitch taller,
2,640 by 2,480 um. The west and east sides each get one free slot. The core is 1780.38 um tall,
its width follows the netlist (1889.28 um in the last run), and it can take up to about 1.0 mm2
of cells at 52%.

Bands and macros
----------------

The area by unit put about 350,000 um2 of cells (configuration, chirp generator, dechirp, pass
setup, scheduler and the framer's queue side) in the front-end band and under 40,000 um2 in
channel A (the read and write registers of S0 and S3, the TAP and the BIST sequencer). Channel A
was cut from 170 to 110 um, the front-end band raised from 200 to 260 um, and channel B took the
rest: 353 um. The lanes' worst path gained about 0.2 ns.

In the first run the tightest gcell lay in the 40 um gap between the two strip columns, where
every vertical route from channel A to channel B must pass, because Metal1 to Metal4 are blocked
over the strips and Metal5 runs east to west. Metal2 carried 2,953 of the 4,109 tracks of
overflow. The gap was widened to 80 um with a 30% partial blockage in it, which halved the
overflow.

The front-end band is closed on its east side by the notch. With the table and delay lines 1 and
2 on row 3, the band's only way east was an 18 um slot under the notch, and the tightest gcell of
several runs sat at the notch's southwest corner. Two fixes were tried:

* A 60 um corridor under the notch, made by lowering row 3 and the first front-end row by 50 um
  at channel B's expense. The overflow rose to 6,770 tracks, almost all on Metal2 in the gap
  between the strip columns, because channel B's routes to channel A crowd into a shorter
  channel. It was dropped.
* Swapping the front-end rows. Delay line 0 and the queue now face up from row 3, which leaves
  about 96 um beside the notch, and the table and delay lines 1 and 2 stand 10 um apart along the
  top edge, facing down. On the same netlist the overflow fell from 451 to 254 tracks, the
  tightest gcell from 122% to 106% and the worst setup slack from -1.882 to -1.506 ns. The queue
  is also nearer the report registers. This is the current arrangement.

The last run's congestion::

    Metal2          263868         76103           28.84%             0 /  2 / 184
    Metal3          471010        126436           26.84%             2 /  0 / 65
    Metal4          643437        138331           21.50%             0 /  1 / 64
    Metal5         1085648        139076           12.81%             2 /  0 / 97
    Tightest area (403.2, 648.0) (432.0, 676.8) um: 106% of what detailed routing can fill

That gcell is in the west band beside the strips, where routes between channels A and B pass
outside the strip columns. Six gcell edges are short of tracks even before the adjustment.

The report registers of the first run sat near the queue, 700 um above their pads. A placement
region at the east edge around the ``rpt_clk`` pad now holds the 16 data registers, ``rpt_valid``
and the divider, and a region at the west edge holds the 20 sample capture registers. With the
divider and ``rpt_clk`` pad counted as the forwarded clock's latency (4.69 ns in the last run),
the report bus meets its 7 ns output delay with 1.57 ns to spare.

Macro sizes from the masters
----------------------------

The macro script first took the strip and front-end sizes as typed-in numbers (685.49 by 219.77
um and 416.64 by 191.34 um). It now reads each row's width and height from the masters of its
instances and stops with a message that names the band when channel B or the front-end band is
under 150 um, or when a row runs past the core's east edge or into the notch.

The floorplan stage (``make floorplan``) was run twice on the synthesized netlist of the
signed-off build (SHA-256 prefix a77445520442), once with the script as it stood at commit
8ddaad8 and once with the new one. Both wrote the same DEF after macro placement (SHA-256 prefix
8e5ba197b0c2), and its eleven macro locations and orientations equal, line for line, those of
the placed and the routed DEF of the signed-off layout:

====================== ========== ================== ======
Macros                 Master     Location (um)      Orient
====================== ========== ================== ======
Strips S0, S3          2P 512x32  533.28 / 1298.88,  R0
                                  464.94
Strips S1, S4          2P 512x32  same x, 687.96     MX
Strips S2, S5          2P 512x32  same x, 1262.52    R0
Delay line 0           1P 512x32  533.28, 1485.54    MX
Queue                  1P 256x64  989.76, 1485.54    MX
Table, delay lines 1   1P 512x32  533.28 / 960.00 /  R0
and 2                             1386.72, 1939.14
====================== ========== ================== ======

``make macros-fails`` reads the placed DEF with copies of the kit's macro views and runs the
script on two derivatives. With strips 300 um tall it stops at ``channel B is only 112.6 um
high, under its 150 um``, and with single-port 512x32 memories 560 um wide at ``the top
front-end row ends at 1780.00 um, past the notch at 1421.64 um``. The target passes only when
both stop with their message.

Supply pads
-----------

The grid generator joined only the east pair of supply pads to the core ring on TopMetal1 and
TopMetal2. On the north and south sides a pad's VDD rail on TopMetal1 lies behind its VSS rail,
and the generator drew no strap there, so eight of the ten core supply pads fed nothing. A hook
after the grid now draws them: each VDD pad reaches the outer VDD bar on TopMetal2 from its own
TopMetal2 tab, and each VSS pad leaves its rail on TopMetal1, passes under the VDD bar and drops a
via array onto the inner VSS bar. Every shape of VDD and VSS is then connected.

The kit's DRC deck was run on a GDS of the pad ring, macros and grid (standard cells left out),
without density and the extra rules. It found:

=================== ======= ==============================================================
Rule                Markers Where, and what was done
=================== ======= ==============================================================
TV2.a, TV2.b        40      The VSS straps' via arrays on the grid's own vias. The straps
                            now keep 2 um from every TopMetal1 strap, which clears them.
TM1.b               4       A VSS strap 1.48 um from a TopMetal1 strap, cleared by the
                            same change.
Cnt.b               164     Inside the I/O supply pads (sg13g2_IOPadIOVdd, IOPadIOVss) where
                            they abut another pad. The east ones now stand 10 um from their
                            neighbours in the side's free slot, which clears them. The
                            north ones are still open (see below).
Pad.fR_*            987     A recommended rule on the metal exit from the bond pads.
metal1_pin_Offgrid  6,144   Inside the SRAM macros.
=================== ======= ==============================================================

Setup repair at placement
-------------------------

Run 8c84cdf is the first on the die that is two pad pitches wider (the north supply pads stand
10 um apart), on the netlist whose lane, dechirp and delay-line products carry carry-save rows
into the next stage. Without repair its placed timing read -2.557 ns in ``func``, and every
failing endpoint but the scan links was on lane 1's second product (``y_flags`` to
``second_base``). The path report showed why: a ``buf_1`` chain from the placement's own buffering
drove 0.11 pF at 0.69 ns of slew, and two gates behind it took 1.0 and 1.2 ns. The stock flow
repairs setup only after the clock tree, so ``flow/placed.tcl`` now runs ``repair_timing -setup``
after detailed placement. The repair removed 2,336 buffers, added 1,431 and resized 2,677 cells.

=========== =============== ==============
Mode        Before repair   After repair
=========== =============== ==============
func        -2.557 ns       +0.265 ns
capture     -2.557 ns       +0.262 ns
bist        -2.557 ns       +0.265 ns
shift       +15.392 ns      +16.641 ns
=========== =============== ==============

The scan links into ``SCD`` no longer appear outside ``shift``, since the constraints bound them
to the shift period there. Hold is not repaired before the clock tree and still reads -0.563 ns
with ideal clocks. Overflow at the placement's global route fell to 1 track.

Worst paths
-----------

These are the last run's worst setup endpoints in the ``func`` mode:

======== ================================================ =========================================
Slack    Path                                             Cause
(ns)
======== ================================================ =========================================
-1.506   ``scan_chain0_lockup1`` to                       A shift link from a clk lockup latch into
         ``u_link.capture_data[2]/SCD``                   an smp_clk flop, timed in the functional
                                                          mode, where scan_en is held at 0.
-1.463   ``u_tap.bist_start`` (tck, falling) to           A chain link from the TAP into a lane
         ``g_lane[1].first_re_sum[24]/SCD``               flop, timed the same way.
-1.116   ``g_lane[1].y_flags[2]`` to                      A real path: 30 levels of carry logic,
         ``g_lane[1].second_base[18]``                    the last o21ai driving 0.1 pF in 1.2 ns.
                                                          Placement repair did not mend it.
-1.114   ``u_framer.u_queue_collar.fail`` to              A clk to tck crossing. The constraints
         ``u_tap.dr_shift[11]``                           bound the fail bits by
                                                          ``*u_collar.fail*``, which misses the
                                                          queue's collar.
-0.234   ``scan_chain2_lockup1`` to                       A shift link, as in the first row.
         ``u_tap.ir_shift[2]/SCD``
+0.188   ``u_line0`` A_DOUT to ``u_delay.old_pair``       The delay line's read access.
+0.416   ``u_strip5`` A_DOUT to ``u_bin_store.pin_data``  The strips' read access of stage 1.
======== ================================================ =========================================

Two more bits of the same lane 1 sum miss by 1.076 and 0.054 ns. Apart from these, every path
meets setup with at least 0.188 ns, the reset pins' bounded paths with 3.75 ns and recovery with
0.87 ns. Three of the five rows are shift links that
the functional mode should not time, and one is the constraint gap, so the lane path is the only
one for the RTL. Hold reads -0.560 ns worst and -32.8 ns total, with ideal clocks and no hold
repair yet. The ``shift`` mode meets setup by 15.29 ns and hold by 0.48 ns.

A setup repair pass after the placement's resizing was tried on the same netlist: it resized
3,441 cells, left the lane path at -1.162 ns and was dropped, because its cause is logic depth.

What the RTL can do:

* ``bin_lane``: the lane 1 sum behind ``second_base`` needs a register inside it or a faster
  adder. Lane 0's copy of the same logic does not appear among the worst paths.
* ``bin_store`` and ``mbist_collar``: let each collar compare the strip's ``pin_data`` register
  instead of registering the SRAM output a second time, which halves the load on every A_DOUT
  and B_DOUT pin in the stage with the least margin.
* ``report_framer``: register ``bist_clear`` once on the framer's side. It crossed the die from
  the BIST sequencer with 0.23 ns to spare in earlier runs.

Earlier netlists also carried the raw ``rst_n`` and ``smp_rst_n`` pins into data inputs (the
delay line's queue and the decoder's counters) at up to -0.76 ns. The current reset
synchronizers no longer do.

Checks
------

``make check-floorplan`` holds the placed DEF to the floorplan: utilization of the free core area
(52% within 4 points, counted without the extra area of the scan twins), no cell or grid shape
in the notch, every macro inside the core in R0 or MX, each pad on its planned side, the report
pads in the lowest east slots around ``rpt_clk``, the nine free north slots, every supply pin on
a net, and ``MAX_ROUTING_LAYER`` at Metal5. The last run passes all 13 items at 54.3% (61.7% with
the scan twins). ``make check-floorplan-fails`` turns strip 0 to R180 in a copy of the DEF and
expects the check to fail, which it does::

    check_floorplan: FAIL macro_orientation: 1 not in R0 or MX {u_core.u_bin_store.u_strip0.u_macro R180}
    12 passed, 1 failed

``make place`` also checks the placed design against the flow's constraints. It fails on a
pattern that matches nothing and on an endpoint that no constraint bounds, and counts the
``rpt_clk`` port, which carries the generated clock, and the scan enables, which the flow bounds
from ``scan_en`` by a max delay, as constrained. ``make check-constraints-fails`` shows it failing
on a pattern that matches nothing and on ``tdo`` without its output delay. The last run passes.

The early sign-off run on a placed DEF of run 9ea589f ends in SIGNOFF PARTIAL with lock,
exceptions, sdc and constrained passing (81,701 timed endpoints), and placement not applicable
since the kit needs no taps.

Not run or not checked
----------------------

* No clock tree, hold repair, routing or drop analysis in these runs. The grid was checked for
  connection and, without standard cells, by the DRC run above.
* The north side's eight I/O supply pads still abut their neighbours and keep their Cnt.b
  markers. Its 25 slots are full once the sensor's nine are kept, so setting them apart needs
  either a die one pad pitch wider or one sensor slot fewer.
* The south side is full too, but has no I/O supply pad.
