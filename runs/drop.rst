Static drop and grid current in the workloads
=============================================

The core grid has Metal1 rails along the rows, Metal5 straps over the SRAMs, TopMetal1 and
TopMetal2 straps at a 75.6 um pitch, and a core ring that five VDD and five VSS pads feed. The
sign-off's drop check takes the functional workload. ``make drop`` solves the functional, scan
shift and BIST workloads on the routed layout and holds them to ``ir_drop_pct`` of the locked
limits, 1.6% of the supply on each rail at the workload itself and 2% at 1.25 times the heavier
of shift and functional. ``make current-check`` holds the grid currents of the functional and
shift solves to the kit's DC current-density limits. Both run in ``make own-checks`` after the
sign-off has written its parasitics, instance power and grid currents to
``build/signoff/courser_chip``.

Method
------

The activity comes from simulations of the routed netlist with the kit's cell models, without
delays:

============= =================================================================================
Workload      Activity
============= =================================================================================
Functional    The sign-off's own power of each instance (``power/instances.tsv``), computed on
              its extracted wires with the activity of the testbench's ``workload`` run.
Scan shift    ``tb/scan/scan_tb.sv`` with ``+fills=2``: every clock at 25 MHz (40 ns),
              ``test_mode`` and ``scan_en`` high, a random bit into every ``scan_in`` each
              cycle. The chains are filled once (1,180 cycles) to reach random state, and the
              dump covers the next two fills, 2,360 cycles (94.4 us). The run also checks every
              bit at ``scan_out``.
BIST          ``tb/power/bist_dump_tb.sv`` runs the testbench's ``bist`` test and dumps the
              march with one window for each group. The test passes on the routed netlist
              (``BENCH PASS``, 28,261 cycles to done).
============= =================================================================================

``flow/vcd_activity.py`` counts each net's toggles and high time in each window, and
``flow/drop_power.tcl`` sets them on the nets' drivers, reads the sign-off's SPEF of the corner
(typical, or slow at 1.08 V and 125 C with maximum RC), and writes each instance's power. Of the
four BIST groups it keeps the heaviest. ``flow/drop.tcl`` then reads the layout without Liberty,
sets each instance's power from the table, feeds each net at the bond pads of its five supply
pads and solves it with ``analyze_power_grid``. The pads' own power is left out, as in the
sign-off, because it enters at the feed point. The drop at 1.25 times the load is 1.25 times the
drop, because the grid is linear and its sources ideal.

The whole target took 13 minutes with ``make -j 4`` on four cores, and about 28 minutes of work
in all. The slowest steps are the toggle count of the BIST dump (6 minutes for 541 MB), the BIST
simulation (4.5 minutes) and the five grid solves (under 2 minutes each).

Correlation with the sign-off
-----------------------------

The script was first run on the functional workload with the sign-off's instance power and
compared with the sign-off's 0.587% (VDD) and 0.550% (VSS) at ``DECAP_623`` (707, 990) um. It
gave 3.354% at the same place, for the same 94.58 mW:

.. code-block:: text

   drop: 216719 instances, 94.58 mW without the pads' 4.26 mW
   Total power      : 9.46e-02 W
   drop: VDD worst 40.24 mV (3.354%) at _102375_/VDD at 710.2970 990.1950 um
   drop: VSS worst 29.99 mV (2.499%) at DECAP_583/VSS at 671.0280 979.3960 um

Feed points, pad straps and layer resistances were ruled out one at a time. The sheet and via
resistances that the solver used are the technology LEF's, as the sign-off sets them. Feeding at
the bond pads, or turning the pins into wires as well, moved the figure by 0.015% at most. The
drop fell to 0.583% only when no Liberty was read. The cause is in the solver: for every cell
with Liberty it injects the timing engine's own power, here from its default activity, and then
adds the power set with ``set_pdnsim_inst_power`` on top, while its report gives only the set
power. So the currents were about 5.7 times too large. The old shift and BIST runs set no
instance power and were not affected in this way.

The fix splits the work in two. Power is computed in one session with Liberty, and the grid is
solved in another without it, from the instance table. The feed moved from the nearest TopMetal2
node to the centre of each pad cell to the bond pad itself, which is where the supply enters.
The bond pad stands in the DEF only as a pin, so it is added as a wire of its net, and a bond pad
that reaches no wire of the net now fails the solver's connectivity check. The old feed did not
notice a missing pad strap.

=========================================== ============ ============ =====================
Functional workload, typical corner          VDD drop     VSS drop     Worst VDD pin
=========================================== ============ ============ =====================
Sign-off (``ir``)                            0.587%       0.550%       DECAP_623 (707, 990)
Own script, Liberty read, pad-cell feed      3.354%       2.499%       _102375_ (710, 990)
Own script, no Liberty, pad-cell feed        0.583%       0.553%       DECAP_623 (707, 990)
Own script, no Liberty, bond-pad feed        0.587%       0.550%       DECAP_623 (707, 990)
=========================================== ============ ============ =====================

The last row agrees with the sign-off to the last printed digit on both rails and at the same
pins. A tolerance of 0.01% of the supply is stated for the comparison, because both solve the
same network with the same currents and differ only where the supply is tied to the pads.

The earlier shift figure of 1.400% (106.4 mW) was thus not a grid fault. It came from the load:
every flop was set to 0.5 toggles a cycle and the power engine propagated that through the logic
as independent signals, which gave the combinational logic 60.2 mW. The simulated shift gives
the logic 0.40 toggles a net a cycle on average, at most one, since a zero-delay run has no
glitch, and 7.6 mW.

Results
-------

Layout of sign-off run 6965aa8 (the main build's ``flow/final``), parasitics and functional power
from ``signoff run ... --only power,ir,parasitics`` on that layout:

=============================== ====== ========== ======== ======= ======= =====================
Workload                        Corner Power (mW) Current  VDD     VSS     Limit
                                                  (mA)     drop    drop
=============================== ====== ========== ======== ======= ======= =====================
Functional                      typ    94.58      78.8     0.587%  0.550%  1.6%
Scan shift                      typ    32.62      27.2     0.180%  0.185%  1.6%
BIST, group 3                   typ    85.47      71.2     0.445%  0.469%  1.6%
Scan shift                      slow   27.45      25.4     0.187%  0.194%  1.6%
BIST, group 3                   slow   69.18      64.1     0.446%  0.477%  1.6%
Functional at 1.25 times        typ    118.2      98.5     0.734%  0.687%  2.0%
Scan shift at 1.25 times        slow   34.3       31.8     0.234%  0.242%  2.0%
=============================== ====== ========== ======== ======= ======= =====================

The power excludes the pads (2.82 mW in shift, 1.39 mW in BIST, 4.26 mW functional). The
functional workload is the heavier at the typical corner by a factor of 2.9, so it takes the
1.25 times check there. The functional power exists at the typical corner only, because the
sign-off computes it there, so at the slow corner the check takes scan shift and says so
(``NOTE no func workload at slow``).

The worst VDD pin is ``DECAP_623`` at (707.3, 989.8) um in every workload but typical shift,
where it is ``DECAP_622`` at (686.6, 989.8) um beside it. This is the band between strip S0 and
the table, 75 um from the SRAM clock buffer of strip 0. The worst VSS pin is ``_067809_`` at
(1213.8, 918.3) um in the functional workload, ``FILLER_149_1682`` at (1260.7, 918.5) um in
typical shift, and ``_058561_`` at (1287.4, 1258.5) um, next to the BIST sequencer, in BIST and
slow shift.

The BIST groups draw 83.49, 83.54, 86.86 and 78.09 mW (typical, with pads). Group 3, the table
and the three delay lines, is the heaviest, because it runs four macros at once. Every group
draws nearly as much as the functional workload, because the netlist has no clock gate and
every flop takes the 118 MHz clock:

.. code-block:: text

   bist, group 3  Internal  Switching    Leakage      Total
   Sequential     4.73e-02   5.78e-05   6.25e-06   4.73e-02  54.5%
   Combinational  2.99e-04   1.18e-03   6.93e-06   1.48e-03   1.7%
   Clock          3.07e-03   1.21e-02   2.50e-06   1.52e-02  17.5%
   Macro          2.15e-02   0.00e+00   2.90e-06   2.15e-02  24.7%

   shift          Internal  Switching    Leakage      Total
   Sequential     1.84e-02   1.89e-03   6.94e-06   2.03e-02  57.2%
   Combinational  2.34e-03   5.25e-03   7.16e-06   7.59e-03  21.4%
   Clock          6.71e-04   2.64e-03   2.50e-06   3.31e-03   9.3%
   Macro          1.46e-03   0.00e+00   2.90e-06   1.46e-03   4.1%

Current density
---------------

``flow/current_check.py`` takes each segment of the solver's current files, finds the grid wire
that holds it in the layout's shape list and divides by that wire's width, or for a via divides
the via's current by its cuts. The limits are those of the SG13G2 Process Specification, section
2.15 Maximum Current Densities: 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 and 16 mA/um
on TopMetal1 and TopMetal2, and 0.4, 1.4 and 10 mA a cut for Via1 to Via4, TopVia1 and TopVia2.
The technology LEF's ``DCCURRENTDENSITY AVERAGE`` values are the same figures. Note that the
specification states them for 11 years at 105 C, and gives 125 C only for another process
(SG13RH). The kit holds no figure at 125 C, so the check uses the 105 C ones and the margins
below are against them.

=============== ================================ ===================================== =========
Class           Functional, typical (sign-off)   Scan shift, slow (own solve)          Limit
=============== ================================ ===================================== =========
Metal1          0.544 mA/um (54.4%), VSS rail    0.195 mA/um (19.5%)                   1 mA/um
Metal5          0.107 mA/um (5.4%)               0.038 mA/um (1.9%)                    2 mA/um
TopMetal1       0.907 mA/um (6.0%)               0.277 mA/um (1.8%)                    15 mA/um
TopMetal2       1.248 mA/um (7.8%)               0.375 mA/um (2.3%)                    16 mA/um
Via1            0.098 mA a cut (24.6%)           0.035 mA (8.8%)                       0.4 mA
Via2 to Via4    0.149 mA a cut (37.2%), Via4     0.041 mA (10.1%)                      0.4 mA
TopVia1         0.080 mA a cut (5.7%)            0.029 mA (2.0%)                       1.4 mA
TopVia2         4.496 mA a cut (45.0%), VSS      1.373 mA (13.7%)                      10 mA
=============== ================================ ===================================== =========

Each figure is the worse rail. The grid has no wire on Metal2 to Metal4, only the via stacks
from the rails to Metal5. The pad currents in the functional workload are 28.9, 12.6, 10.0, 14.2
and 13.2 mA on the VDD pads (south, north 2, 1, 0, east) and 28.3, 8.7, 9.5, 17.1 and 15.1 mA on
the VSS pads. Together they carry 78.8 mA on each rail, the whole load. In shift the largest pad
current is 8.9 mA. The kit gives no current rating for its supply pad cells, so the pad currents
are reported and not judged, and the strap and ring beyond each pad are held by the wire and via
limits.

Estimates and what was not checked
----------------------------------

- Glitch power is left out in every workload, because the simulations and the sign-off's
  workload run have no cell delays.
- In shift, 925 nets never left the unknown value, mostly idle SRAM outputs and the logic they
  feed, and count as quiet.
- The functional workload at the slow corner was not run, because its activity exists only as
  the sign-off's typical-corner power.
- The SRAMs' power is that of the kit's Liberty, whose conditions name only the functional
  enables. In BIST the collars drive the BIST port, and the Liberty is read as it stands.
- The current-density limits are the kit's 105 C figures, not 125 C ones.
- About 60,000 segments of each rail lie in the pins of cells, SRAMs and pads rather than in
  grid wires, and are not held. The largest of them is the path inside a pad cell from its bond
  pad to its supply tab (22 mA in the functional workload).
- Electromigration of signal wires, and the I/O supply, are not checked.

Checks
------

``make drop-fails`` holds the same results to 0.16% and passes only if the check fails, which it
does on 14 lines. ``make current-check-fails`` feeds ten times the functional currents and
passes only if the check fails, which it does on 11 lines, for example
``FAIL func VSS Metal1: 5.441 mA/um in 0.44 um, 544.1% of the limit``. Both checks also fail on
a missing or unreadable input file, and the drop fails if a bond pad is missing or reaches no
wire of its net.

Release 1.1
-----------

Layout of the gated RTL (``record run 1.1``, DEF prefix 4d157db12c7f), with that run's parasitics
and functional power, ``make drop`` and ``make current-check``:

=============================== ====== ========== ======== ======= ======= =====================
Workload                        Corner Power (mW) Current  VDD     VSS     Limit
                                                  (mA)     drop    drop
=============================== ====== ========== ======== ======= ======= =====================
Functional                      typ    61.60      51.3     0.390%  0.416%  1.6%
Scan shift                      typ    33.62      28.0     0.182%  0.199%  1.6%
BIST, group 3                   typ    47.99      40.0     0.246%  0.264%  1.6%
Scan shift                      slow   28.24      26.2     0.189%  0.207%  1.6%
BIST, group 3                   slow   38.87      36.0     0.248%  0.267%  1.6%
Functional at 1.25 times        typ    77.0       64.2     0.488%  0.520%  2.0%
Scan shift at 1.25 times        slow   35.3       32.7     0.236%  0.259%  2.0%
=============================== ====== ========== ======== ======= ======= =====================

The power again excludes the pads. The gates cut the functional workload from 94.58 to 61.60 mW
and BIST group 3 from 85.47 to 47.99 mW, since the BIST run leaves most gated registers still.
Scan shift rose from 32.62 to 33.62 mW, because every gate is open in shift and the trees are
longer. The functional workload is still the heavier one, by a factor of 1.8, and takes the
1.25 times check at the typical corner. The BIST groups draw 45.92, 45.96, 49.38 and 40.33 mW
(typical, with pads). The current check passed (``CURRENT PASS``), with the five VDD pads carrying
51.3 mA together in the functional workload and 26.2 mA in shift at the slow corner.
