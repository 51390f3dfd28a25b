Courser-CSD integration
=======================

Courser-CSD is delivered as a bare die in IHP SG13G2, 2,800 by 2,480 um, with a ring of 85 pads:
65 signal pads and 20 supply pads. This page gives you what you need to place the die in a package
or on a board, and to rebuild the views that go with it. The pins' functions and timing at the
protocol level are in the Courser-CSD interface, and the floorplan's derivation in the Courser-CSD
specification, section "Pads and floorplan".

Die
---

All coordinates are in um from the die's lower left corner, seen from above with the layout in
its drawn orientation. The die edge is the GDS top cell's boundary (``courser_chip``, 2,800 by
2,480 um).

=================== ================================================================
Feature             Position
=================== ================================================================
Seal ring           25 to 36.4 um in from the die edge, all round
Bond pads           70 by 70 um on TopMetal2, 70 to 140 um in from the die edge,
                    centres 105 um from the edge
Pad cells           80 by 180 um, 140 to 320 um in from the die edge
Corner cells        180 by 180 um, one in each corner of the ring
Core                448.32 to 2,353.44 in x, 351.54 to 2,131.92 in y
Notch               1,877.16 to 2,353.44 in x, 1,686.83 to 2,131.92 in y
=================== ================================================================

Each bond pad sits straight outside its pad cell. Pads stand in 80 um slots, so bond pads on the
west, south and lower east side are 80 um apart centre to centre and 10 um apart edge to edge.
The 16 north pads and the four supply pads at the top of the east side are 90 um apart, because
the kit's I/O supply pads break the contact spacing rule where they abut another pad. I/O
fillers close the ring between the pads and fill every free slot.

The core's northeast quarter (a quarter of its width and of its height) is the notch kept for the
temperature sensor. It holds a placement blockage, routing blockages on Metal1 to TopMetal2 and no
power grid, so the sensor can be placed there without touching the design. The north pad row from x
= 1,750 to the corner cell at 2,480 holds only I/O fillers. It is kept beside the notch for the
sensor's pads and has room for nine 80 um slots. Pads placed there replace the fillers, and an I/O
supply pad among them needs the same 10 um gap from its neighbours.

Supplies
--------

The core runs from 1.2 V and the pad ring from 3.3 V. VSS and IOVSS are separate nets on the die.
Bond every supply pad, because the core grid was sized with all five pads of each core net feeding
it.

====== ======= ===== ============================================
Net    Voltage Pads  Sides
====== ======= ===== ============================================
VDD    1.2 V   5     south 1, east 1, north 3
VSS    0 V     5     south 1, east 1, north 3
IOVDD  3.3 V   5     east 1, north 4
IOVSS  0 V     5     east 1, north 4
====== ======= ===== ============================================

The timing views cover 1.08 V at 125 C, 1.20 V at 25 C and 1.32 V at -40 C for VDD, with IOVDD at
3.0, 3.3 and 3.6 V. The SRAMs' fast view is taken at -55 C.

Pins
----

The table lists every pad in ring order: the west side from bottom to top, the south side from
left to right, the east side from bottom to top and the north side from left to right. The
centre is that of the bond pad. The same list, with each pad's position in that order and its
instance name, is in ``doc/pinout.csv``, which ``make pinout`` writes from the routed layout.
``make pinout-check`` reads the routed layout again and fails when a pad in it has moved or been
renamed against that file, or when this table differs from the file in any row. Inputs use ``sg13g2_IOPadIn``, the report bus 16 mA outputs,
``scan_out`` 4 mA outputs and ``tdo`` a 16 mA tri-state output.

====== =========== ============ ====== ======================
Side   Centre (um) Pin          Dir    Pad cell
====== =========== ============ ====== ======================
West   105, 360    smp_rst_n    in     sg13g2_IOPadIn
West   105, 440    smp_tag[0]   in     sg13g2_IOPadIn
West   105, 520    smp_tag[1]   in     sg13g2_IOPadIn
West   105, 600    smp_tag[2]   in     sg13g2_IOPadIn
West   105, 680    smp_tag[3]   in     sg13g2_IOPadIn
West   105, 760    smp_data[0]  in     sg13g2_IOPadIn
West   105, 840    smp_data[1]  in     sg13g2_IOPadIn
West   105, 920    smp_data[2]  in     sg13g2_IOPadIn
West   105, 1000   smp_data[3]  in     sg13g2_IOPadIn
West   105, 1080   smp_data[4]  in     sg13g2_IOPadIn
West   105, 1160   smp_data[5]  in     sg13g2_IOPadIn
West   105, 1240   smp_clk      in     sg13g2_IOPadIn
West   105, 1320   smp_data[6]  in     sg13g2_IOPadIn
West   105, 1400   smp_data[7]  in     sg13g2_IOPadIn
West   105, 1480   smp_data[8]  in     sg13g2_IOPadIn
West   105, 1560   smp_data[9]  in     sg13g2_IOPadIn
West   105, 1640   smp_data[10] in     sg13g2_IOPadIn
West   105, 1720   smp_data[11] in     sg13g2_IOPadIn
West   105, 1800   smp_data[12] in     sg13g2_IOPadIn
West   105, 1880   smp_data[13] in     sg13g2_IOPadIn
West   105, 1960   smp_data[14] in     sg13g2_IOPadIn
West   105, 2040   smp_data[15] in     sg13g2_IOPadIn
South  360, 105    trst_n       in     sg13g2_IOPadIn
South  440, 105    tck          in     sg13g2_IOPadIn
South  520, 105    tms          in     sg13g2_IOPadIn
South  600, 105    tdi          in     sg13g2_IOPadIn
South  680, 105    tdo          out    sg13g2_IOPadTriOut16mA
South  760, 105    test_mode    in     sg13g2_IOPadIn
South  840, 105    scan_en      in     sg13g2_IOPadIn
South  920, 105    scan_in[0]   in     sg13g2_IOPadIn
South  1000, 105   scan_in[1]   in     sg13g2_IOPadIn
South  1080, 105   scan_in[2]   in     sg13g2_IOPadIn
South  1160, 105   scan_in[3]   in     sg13g2_IOPadIn
South  1240, 105   scan_in[4]   in     sg13g2_IOPadIn
South  1320, 105   scan_in[5]   in     sg13g2_IOPadIn
South  1400, 105   scan_in[6]   in     sg13g2_IOPadIn
South  1480, 105   scan_in[7]   in     sg13g2_IOPadIn
South  1560, 105   VDD          supply sg13g2_IOPadVdd
South  1640, 105   VSS          supply sg13g2_IOPadVss
South  1720, 105   scan_out[0]  out    sg13g2_IOPadOut4mA
South  1800, 105   scan_out[1]  out    sg13g2_IOPadOut4mA
South  1880, 105   scan_out[2]  out    sg13g2_IOPadOut4mA
South  1960, 105   scan_out[3]  out    sg13g2_IOPadOut4mA
South  2040, 105   scan_out[4]  out    sg13g2_IOPadOut4mA
South  2120, 105   scan_out[5]  out    sg13g2_IOPadOut4mA
South  2200, 105   scan_out[6]  out    sg13g2_IOPadOut4mA
South  2280, 105   scan_out[7]  out    sg13g2_IOPadOut4mA
East   2695, 360   rpt_data[0]  out    sg13g2_IOPadOut16mA
East   2695, 440   rpt_data[1]  out    sg13g2_IOPadOut16mA
East   2695, 520   rpt_data[2]  out    sg13g2_IOPadOut16mA
East   2695, 600   rpt_data[3]  out    sg13g2_IOPadOut16mA
East   2695, 680   rpt_data[4]  out    sg13g2_IOPadOut16mA
East   2695, 760   rpt_data[5]  out    sg13g2_IOPadOut16mA
East   2695, 840   rpt_data[6]  out    sg13g2_IOPadOut16mA
East   2695, 920   rpt_data[7]  out    sg13g2_IOPadOut16mA
East   2695, 1000  rpt_clk      out    sg13g2_IOPadOut16mA
East   2695, 1080  rpt_valid    out    sg13g2_IOPadOut16mA
East   2695, 1160  rpt_data[8]  out    sg13g2_IOPadOut16mA
East   2695, 1240  rpt_data[9]  out    sg13g2_IOPadOut16mA
East   2695, 1320  rpt_data[10] out    sg13g2_IOPadOut16mA
East   2695, 1400  rpt_data[11] out    sg13g2_IOPadOut16mA
East   2695, 1480  rpt_data[12] out    sg13g2_IOPadOut16mA
East   2695, 1560  rpt_data[13] out    sg13g2_IOPadOut16mA
East   2695, 1640  rpt_data[14] out    sg13g2_IOPadOut16mA
East   2695, 1720  rpt_data[15] out    sg13g2_IOPadOut16mA
East   2695, 1810  VDD          supply sg13g2_IOPadVdd
East   2695, 1900  VSS          supply sg13g2_IOPadVss
East   2695, 1990  IOVDD        supply sg13g2_IOPadIOVdd
East   2695, 2080  IOVSS        supply sg13g2_IOPadIOVss
North  360, 2375   IOVDD        supply sg13g2_IOPadIOVdd
North  450, 2375   IOVSS        supply sg13g2_IOPadIOVss
North  540, 2375   VDD          supply sg13g2_IOPadVdd
North  630, 2375   VSS          supply sg13g2_IOPadVss
North  720, 2375   IOVDD        supply sg13g2_IOPadIOVdd
North  810, 2375   IOVSS        supply sg13g2_IOPadIOVss
North  900, 2375   VDD          supply sg13g2_IOPadVdd
North  990, 2375   clk          in     sg13g2_IOPadIn
North  1080, 2375  rst_n        in     sg13g2_IOPadIn
North  1170, 2375  VSS          supply sg13g2_IOPadVss
North  1260, 2375  IOVDD        supply sg13g2_IOPadIOVdd
North  1350, 2375  IOVSS        supply sg13g2_IOPadIOVss
North  1440, 2375  VDD          supply sg13g2_IOPadVdd
North  1530, 2375  VSS          supply sg13g2_IOPadVss
North  1620, 2375  IOVDD        supply sg13g2_IOPadIOVdd
North  1710, 2375  IOVSS        supply sg13g2_IOPadIOVss
====== =========== ============ ====== ======================

Clocks and resets
-----------------

The three input clocks are asynchronous to each other, and each has a reset of its own that is
asserted asynchronously and released inside the die.

========== ====== ========================= ===================================================
Pin        Side   Period                    Notes
========== ====== ========================= ===================================================
clk        north  8.474 ns (118 MHz)        Core clock. 40 ns during scan shift
smp_clk    west   25 ns (40 MHz)            Forwarded with the sample bus. 40 ns during shift
tck        south  100 ns (10 MHz)           JTAG clock. 40 ns during shift
rpt_clk    east   16.948 ns                 Output, clk divided by 2. Low while rst_n is low,
                                            first rises on the third rising clk edge after
                                            rst_n rises, or the fourth when rst_n rises close
                                            to an edge
rst_n      north  at least 4 clk periods    Core reset, active low. clk must run while it is low
smp_rst_n  west   at least 4 smp_clk        Sample link reset, active low
                  periods
trst_n     south  at least 1 tck period     TAP reset, active low. Release it with tms high
========== ====== ========================= ===================================================

Board conditions
----------------

The timing of every mode and corner assumes the following at the pins. Keep the board within
them, or time the die again with the timing views and your own loads.

* Every output drives 5 pF. This lies above the output pads' own Liberty limit (0.66 pF for the
  4 mA pads, 2.1 to 2.2 pF for the 16 mA pads), although the pads' delay tables reach well beyond
  it, so the delays at 5 pF come from inside the tables.
* Every input has a 1 ns transition.
* The sample bus holds ``smp_data`` and ``smp_tag`` valid from 2 ns to 11 ns after the rising
  edge of ``smp_clk`` at the pins.
* The report bus changes ``rpt_data`` and ``rpt_valid`` on the falling edge of ``rpt_clk``. The
  receiver samples them on the rising edge. The constraints leave 7 ns before that edge at the
  pins for the board and the receiver's setup, and ask for no hold.
* ``tms``, ``tdi``, ``scan_in`` and ``scan_en`` arrive within 40% of their clock's period after
  its edge, and ``tdo`` and ``scan_out`` are sampled no earlier than 40% of the period after it.

Test access
-----------

Scan test uses ``test_mode``, ``scan_en``, eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``
(all on the south side) and the three clocks. Every flip-flop is on a chain. The scan chain map
lists each flop's chain, position, clock and edge, and its lockup latches, and ``make chain-map``
writes it again from the layout's chain report. The tester's shift and capture sequence is in the
Courser-CSD specification, section "Test". In short, the tester shifts at 25 MHz on all clocks with
``test_mode`` and ``scan_en`` at 1, then sets ``scan_en`` to 0, waits 200 ns and gives two pulses
of one domain's clock at its functional period. ``rst_n``, ``smp_rst_n`` and ``trst_n`` stay high
throughout, because ``trst_n`` resets the TAP's chain flops directly. ``scan_out`` is held low
whenever ``scan_en`` is low, and ``tdo`` is never driven while ``test_mode`` is 1. Tie
``test_mode`` and ``scan_en`` low in the application.

The SRAMs are tested by their BIST through the JTAG TAP, with ``test_mode`` at 0:

1. Reset the TAP with ``trst_n``, released with ``tms`` high.
2. Load instruction BIST_CTRL (0x8) and shift a 1 through Update-DR.
3. Wait 30,000 ``clk`` cycles.
4. Load instruction BIST_STATUS (0x9) and shift out 12 bits until bit 0 (done) reads 1. Bits 11:1
   must then read 0.
5. Load the table again, because the SRAMs now hold test patterns. The TAP clears BIST_CTRL
   within three ``tck`` periods after done rises, which reading BIST_STATUS in step 4 gives. Until
   then the bit reads 1, and a release of ``rst_n`` starts another run.

IDCODE (0x1) reads 0x1C5D0001, which is also a quick check of the JTAG path on the board.

Tester files
~~~~~~~~~~~~

Two files in ``tester/`` hold what a tester replays cycle by cycle, the TAP sequence
(``tap_sequence.txt``) and a scan chain flush (``scan_sequence.txt``). Both are generated, by
``scripts/tester_tap.py`` and by ``scripts/tester_scan.py`` from the scan chain map, and ``make
tester-files`` writes them again. Write them again whenever the chain map changes. Each line is one
cycle, with its fields separated by spaces. Lines that begin with ``#`` are comments, and the last
one gives the number of cycles and of compared bits. Keep ``smp_tag`` at 0xF and the inputs that
no column names at 0, except ``tms``, which stays at 1 in the flush.

The TAP sequence has 2,783 cycles of ``tck`` at 100 ns, with 147 compared ``tdo`` bits. ``clk``
runs free at 118 MHz and ``smp_clk`` at 40 MHz from before the first line. The sequence resets
the chip and the TAP, reads IDCODE after a ``trst_n`` reset and after five ``tms`` ones, returns a
16-bit pattern through BYPASS one cycle late, and runs the BIST as listed above. The BIST wait is
2,543 ``tck`` cycles, that is 30,000 ``clk`` cycles at 8.474 ns. Lengthen it in proportion if
``clk`` runs slower.

=================================== =============================================================
Column                              Content
=================================== =============================================================
cycle                               Cycle number from 0
trst_n, tms, tdi                    Driven when ``tck`` falls, at 0 ns of the cycle
tdo                                 Expected value, strobed at 45 ns, before ``tck`` rises at 50 ns
mask                                1 where ``tdo`` is compared, 0 where it is not driven or may
                                    change (``tdo`` then reads 0 in the file)
test_mode, scan_en, rst_n,          Levels held through the cycle
smp_rst_n
step                                Name of the step, such as ``bypass`` or ``bist_status``
=================================== =============================================================

The flush shifts 0011 repeated into every chain for twice the longest chain, 2,382 cycles at
25 MHz, and compares 9,531 ``scan_out`` bits. Chain n starts n bits into the pattern, so
neighbouring chains carry different sequences. Apply the first line's levels at least 200 ns
before its first clock edge.

=================================== =============================================================
Column                              Content
=================================== =============================================================
cycle                               Cycle number from 0
test_mode, scan_en, rst_n,          Levels held through the cycle, all 1
smp_rst_n, trst_n
scan_in[7:0]                        Driven at 0 ns of the cycle, chain 7 first
scan_out[7:0]                       Expected values, strobed at 8 ns, chain 7 first
mask[7:0]                           1 where that chain's ``scan_out`` is compared
=================================== =============================================================

``clk``, ``smp_clk`` and ``tck`` are high from 10 to 30 ns of every flush cycle. ``make
tap-replay`` and ``make scan-replay`` replay the files on the routed netlist and fail when a file
differs from what its generator writes.

Release differences
-------------------

Release 1.4 is a metal-only fix of release 1.3: its cells, clock tree, scan chains, pads, pinout
and tester files are release 1.3's, and only Metal1 to Metal5, their vias and 18 spare cells that
they connect differ. Its behaviour differs from release 1.3's in three points, at the resets and
in ``STATUS`` bit 0 (Courser-CSD interface, section Release differences).

Release 1.3 has the function of release 1.2, bit for bit, built by the whole flow on the same
floorplan, pads and pinout. Its cells, clock tree, scan chains and tester files are new, and its
base holds spare cells (below). Release 1.2 differs from release 1.1 in one behaviour: a table
write that a BIST run refuses at the table's port is counted in ``TABLE_DISCARDS`` (Courser-CSD
interface, sections Configuration packets and Release differences). That change was made as an
ECO on release 1.1's routed layout, whose die, pads, pinout, chains, clock tree and tester files
release 1.2 kept.

Spare cells
-----------

The base of release 1.3 holds 61 islands of spare cells, so that a logic fix after tapeout can be
made in Metal1 to Metal5 and Via1 to Via4 alone (Courser-CSD specification, section Spare cells).
``doc/spare_map.csv``, also handed off as ``courser_chip_spares.csv``, lists every spare with its
type, clock, island and place. A metal-only fix uses them as follows:

1. Synthesize the patched RTL and find the cut in the routed netlist, the fewest new nets whose
   drivers make it equal to the patched netlist (``make cut-trial`` shows the method on a sample
   change). Gate enables and counted events keep their RTL names in the netlist.
2. Map each new driver onto spare gates near its loads, from the map. A spare gate's inputs come
   off its island's tie-low net, and its output is open. A new state bit takes a spare flop of
   the right domain: it is already on its clock tree, reset and scan chain, so only its D and Q
   are wired. A flop that needs no reset moves ``RESET_B`` to its island's tie-high cell.
3. Route only the changed nets again. No cell is added, moved, removed or resized, and no fill
   cell is taken out. Meet an antenna on a new net by a change of layer and a hold miss with a
   spare buffer.
4. Sign the fix off as its own level, with ``[frozen]`` keeping ``base_layers``, ``ports``,
   ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, the layers up to Cont and from TopVia1
   up. A spare that the fix connects keeps its place and cell, so it needs no exception.

The report port registers, the clock trees and gates, falling-edge and synchronizer flops, and
registers wider than a bit or two are out of metal-only reach. Release 1.4 connects 18 spares (the
clk flops of islands x3y3 and x3y4, an OAI21 and two inverters of x3y4, ten buffers and three
tie-high cells), which ``make eco-cut`` lists in ``build/eco/cut/spares_used.txt``. A later fix
takes its spares from the others.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the routed layout of release
1.4 that ``make eco`` leaves in ``build/eco/final`` (``HANDOFF_FINAL=$PWD/build/flow/final`` takes
release 1.3's), and then reads each one back. It never starts the layout itself, and each view is written
again only when the routed layout or the view's own script or constraints change. It stops when
the GDS is older than the routed DEF, because the GDS has then not followed the last routing. Every run is pinned to three CPUs
(``HANDOFF_CPUS``, default 12-14, and ``HANDOFF_THREADS``).

================================== ===========================================================
View                               Content
================================== ===========================================================
courser_chip.gds                   The layout with seal ring and fill, copied unchanged
courser_chip.v                     Netlist without fill, decap, bond pads, I/O fillers and corners
courser_chip_pwr.v                 Netlist of every instance, with supply connections
courser_chip.lef                   Abstract: the die outline, the bond pads as pins, and every
                                   layer in use blocked over the die
courser_chip_spares.csv            Spare map of the routed layout, which must equal
                                   ``doc/spare_map.csv``
sdc/courser_chip_MODE.sdc          Constraints of each mode (func, shift, capture, bist), with
                                   the mode's case analysis and propagated clocks
lib/courser_chip_CORNER.lib        Timing view of the func mode at slow_1p08V_125C,
                                   typ_1p20V_25C and fast_1p32V_m40C
spef/courser_chip_CORNER.spef      Parasitics of the routed wires at each corner
================================== ===========================================================

Each timing view is written in a session that has only its own corner's Liberty loaded, because
with several corners loaded every view takes the slow corner's clock-to-output. The constraints
for the views leave out the board's driving cell, whose delay would otherwise enter every input
arc, so the views start at the pads' own inputs. The wires are extracted once with the platform's
rules, which hold one nominal set. The slow and fast SPEF scale its capacitance by 1.12 and 0.88,
as the sign-off's maximum and minimum RC corners do, and keep its resistance.

The clock tree can name a buffer after the net it drives. A SPEF reader takes a node of such a
net (``report_clock:8``) for a pin of the buffer and drops it, so the hand-off gives any such net
the suffix ``_net`` in the netlists and the SPEF, where its name then differs from the routed DEF.
The current layout has no such net.

``make handoff-check`` reads the views back in OpenROAD. It checks that the GDS's top cell is
``courser_chip``, links the power-aware netlist, compares the abstract's pins and each timing
view's pins with the netlist's ports, reads every SPEF and every mode's constraints onto the
netlist, and fails on any SPEF node or constraint object that it can't find. ``make
handoff-check-fails`` shows it failing on a timing view with a pin renamed and on a SPEF that names
a net the netlist lacks.

What was produced and checked
-----------------------------

``make handoff`` was run on the routed layout of release 1.3, which ``make signoff`` built in a
clean checkout of commit 54a8965 (``release run 54a8965``: routed DEF with SHA-256 prefix
c7ac6ecf5cd4). It wrote every view above, the spare map among them, and ``make handoff-check``
then passed: the netlist, the abstract and all three timing views have the same 69 ports, all
three SPEF were read with no unresolved node, and each mode's constraints were read with its
clocks (clk, smp_clk and tck, and rpt_clk in every mode but shift).

On release 1.2's layout (``release run 7e89cf5``: the ECO's routed DEF with SHA-256 prefix
169c1ac0209e) and on release 1.1's (``release run 63ed0ca``: 768558b9764c) every view was written
and ``make handoff-check`` passed in the same way. ``make handoff-check-fails`` was not run again
on the views of releases 1.1 to 1.3.

The sessions that wrote release 1.3's timing views, one session for each corner, reported these
worst slacks of the whole die in the func mode (``release run 54a8965``). They come from the
hand-off's own extraction and are not the sign-off's. The slow corner's setup figure is the core
reset's recovery at the configuration unit's registers, which the sign-off reads at +0.097 ns.

=================== ============= ============
Corner              Setup (ns)    Hold (ns)
=================== ============= ============
slow_1p08V_125C     0.002         0.304
typ_1p20V_25C       1.197         0.186
fast_1p32V_m40C     1.177         0.104
=================== ============= ============

``make handoff-compare`` compares each timing view with flat timing of the routed netlist, with the
same SPEF and constraints, by the worst setup and hold slack at every port, and prints both. It was
run on release 1.3's views in the release run's clone, after the release run. The view matches
flat timing to within 4 ps on ``smp_data``, ``smp_tag``, ``tms``, ``tdi`` and ``tdo`` at every
corner. Elsewhere it differs as follows (view less flat, in ns):

=================== ================ ================ ================ ==========================
Ports               slow             typ              fast             Cause
=================== ================ ================ ================ ==========================
rpt_data, rpt_valid -0.24 to -0.22   -0.15 to -0.14   -0.11 to -0.10   Setup, view pessimistic
rpt_data, rpt_valid -8.7             -8.6             -8.6             Hold multicycle left out
scan_in             +1.94 to +2.12   +1.17 to +1.25   +0.73 to +0.75   Scan link bound left out
rst_n, smp_rst_n,   +0.98 to +1.36   +0.63 to +0.87   +0.42 to +0.56   Reset bound not reproduced
trst_n
=================== ================ ================ ================ ==========================

The report bus is the one case that shows at the board. The constraints give its outputs a hold
multicycle of one cycle, because the ``rpt_clk`` edge that rises with the launching ``clk`` edge
never carries new data, and the views leave it out. In the views the report outputs therefore miss
hold by up to 1.46 ns (slow), 1.10 ns (typ) and 0.84 ns (fast), where flat timing has more than
7.2 ns to spare. If you time the die from the views, set the same hold multicycle on ``rpt_data``
and ``rpt_valid`` against ``rpt_clk``. The ``scan_in`` and reset bounds are limits inside the die
(``set_max_delay`` to the scan links, and from the reset pins to their synchronizers), which flat
timing meets with 0.91 ns and 6.41 ns to spare at the slow corner. ``scan_out`` has no arcs in the
views, because it is held low in the func mode. Release 1.0's views gave the same causes with
figures within 0.8 ns of these.

The following were not checked:

* The views model the func mode only. Scan, capture and BIST timing are in the mode constraints
  with the netlist and SPEF.
* The GDS was not compared with the netlists here (layout against schematic), and the supply
  connections of the power-aware netlist are not read by the timer, since the cells' Liberty has
  no supply ports.
* The abstract's supply pins also carry the core ring's shapes on TopMetal1 and TopMetal2. Bond
  only to the bond pads.
* The slow and fast SPEF are scaled copies of one extraction, not extractions with rules of their
  own.

Whenever the routed layout changes, run ``make handoff`` again before you use the views.
