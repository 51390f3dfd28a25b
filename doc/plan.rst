Courser-CSD specification
=========================

Courser-CSD finds chirp spread-spectrum packets on twelve channels at once. It sits behind a
satellite IoT gateway's channelizer, which delivers each channel at 125 kS/s on a 20-bit
source-synchronous bus. Each sample is multiplied by its channel's reference chirp, kept in a
256-sample delay line, and folded into a 256-bin sliding DFT that advances every two samples. A
bin above the channel's threshold that is a local maximum is tracked from hop to hop, its position
is refined between bins, and a 64-bit record leaves on a 16-bit report bus. The chip is one flat
level, ``courser_chip``, in IHP SG13G2: an 85-pad ring around a core of about 62,000 standard
cells and 11 SRAMs, clocked at 118 MHz (8.474 ns).

What is seen at the pins, the registers, the arithmetic and the record formats are specified in
the interface page (Courser-CSD interface). This page gives the structure, the clocking, the
floorplan, the power grid and the test features, with the sizes and margins derived.

Data flow
---------

============== ================ ========== ==============================================================
Unit           Module           Clock      Function
============== ================ ========== ==============================================================
Pad ring       courser_chip     all        85 pads, four corners, and the core
Core           courser_core     all        Connects the units, reset synchronizers, scan ports
Sample link    smp_link         smp_clk,   Capture registers at the pads, 8-entry FIFO with Gray pointers
                                clk
Configuration  cfg_decoder      clk        Packets, registers, counters, restart, lost-hop and readback
                                           records
Chirp          chirp_gen        clk        Frequency and phase counts of each channel, chirp table reads
Dechirp        dechirp          clk        One complex multiplier, rounding to 8-bit I and Q
Table          table_mem        clk        Twiddles and chirp in one single-port 512x32, port arbiter
Delay line     delay_line       clk        Three single-port 512x32, pass setup (new-minus-oldest terms)
Scheduler      hop_sched        clk        Ready queue, lost hops and restarts, bin issue
Bin lane       bin_lane         clk        Two damped complex rotations and two additions a cycle
Bin store      bin_store        clk        Six two-port 512x32 (strips S0 to S5), lane-to-strip map
Peak detector  peak_detect      clk        Magnitudes, neighbour tests, pass peak, per-channel tracker
Refinement     peak_refine      clk        Integer square roots and a serial divider
Report framer  report_framer    clk        Record queue in one single-port 256x64, 4-beat serializer,
                                           report clock divider
TAP            jtag_tap         tck        IEEE 1149.1 controller, IDCODE, BYPASS, BIST registers
BIST           mbist_ctrl,      clk        March C- sequencer and one collar beside each SRAM
               mbist_collar
============== ================ ========== ==============================================================

SRAMs, clock gates, synchronizers and reset synchronizers are used only through the wrappers
``sram_sp_512x32``, ``sram_2p_512x32``, ``sram_sp_256x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. The ports of every unit
are listed in the units page (Courser-CSD units).

Size
----

The first plan estimated a core of about 32,000 cells. At ``LANES = 2``, the smallest legal lane
count, the design synthesizes to about 62,000 standard cells with 9,461 flops, twice the estimate.
The peak detector's per-channel tracker state, held edge magnitudes and pass peak, the scheduler's
ready queue and the delay line's per-channel state are all in flops. Nothing was padded or cut to
reach or hold a size. The table gives the standard cells of each unit from the synthesis run that
keeps the units apart (``make synth-units`` at commit 5c6e384), without the SRAMs. That run is
about 4% larger than the flat synthesis, because it does not optimize across the units' borders.

================== ======= ========== ==========
Unit               Cells   Area (um2) Flip-flops
================== ======= ========== ==========
bin_lane (2)       20,667  258,210    1,224
peak_detect        14,965  254,644    2,978
hop_sched          7,127   118,215    1,316
delay_line         7,076   115,285    1,225
cfg_decoder        2,249   46,079     636
mbist_collar (11)  2,349   37,772     428
report_framer      1,900   33,587     424
dechirp            2,466   31,220     158
chirp_gen          1,347   23,654     286
peak_refine        1,301   18,864     180
bin_store          1,118   18,661     216
smp_link           893     17,612     243
jtag_tap           236     4,025      50
mbist_ctrl         198     4,165      59
table_mem          89      2,043      32
courser_core, top  189     1,812      6
Total              64,170  985,848    9,461
================== ======= ========== ==========

Throughput
----------

A hop is two samples at 125 kS/s, 16 us or 1,888 core cycles. A pass updates the 256 bins of one
channel on ``LANES`` lanes at one bin per lane and cycle, so with two lanes it takes 128 issue
slots, and twelve channels take 1,536 slots a hop. Each sample also needs one chirp read from the
table, which takes an issue slot from the twiddle reads, so the table port is busy for
1,536 + 24 = 1,560 of 1,888 cycles (83%). The engine therefore sustains up to
125 x 1,888 / 1,560 = 151 kS/s per channel with all twelve channels active.

============== ====================================== =======
Resource       Per hop (1,888 cycles at 125 kS/s)     Use
============== ====================================== =======
Table port     1,536 twiddle reads, 24 chirp reads    83%
Each strip     512 reads and 512 writes (4 channels)  27% a port
Delay line     12 reads and 12 writes (2 cycles each) 2%
Report queue   at most 12 writes and 12 reads         under 2%
============== ====================================== =======

Bin update pipeline
-------------------

The bin recursion of the interface page is computed in a loop of eight cycles from the read of a
bin to its write-back. The detector relies on this bound, since it keeps only that window of bins
in flight.

====== =================================================================================
Edge   Stage
====== =================================================================================
0      Read address into the strip (port A)
1      Read data captured in registers at the strip's pins, with no logic in between
2      Strip select and transport to the lane
3, 4   First complex product by the twiddle (three real multipliers), then add d1
5, 6   Second complex product
7      Add d0, round and saturate to 16-bit I and Q, transport back
8      Write data and address into the strip (port B)
====== =================================================================================

The SRAM read access at the slow corner is 6.56 to 6.70 ns for the two-port 512x32, which leaves
8.474 - 6.70 - 0.25 (uncertainty) - 0.34 (5% derate) = 1.18 ns for wire, setup and clock skew in
stage 1. The SRAM clock pins are therefore clocked 0.3 to 0.5 ns ahead of the register tree's mean
arrival, which also helps hold into the SRAMs. The paths into the SRAMs have several nanoseconds
to spare.

Each complex product uses three real multipliers. With twiddle (c, d) and state (a, b), the
products are c (a + b), a (d - c) and b (c + d). The sum c + d and difference d - c are formed once
a cycle and shared by every lane, since the rotations j^q of the twiddle only swap and negate them.
Two lanes need 12 real products.

``LANES`` is 2. At 4 lanes the same RTL issues 64 slots a pass and places quarter q of channel c
in strip (c + q) mod 6 through a 4-by-6 crossbar, so that no two lanes of a channel share a strip.

Restarts
--------

Nothing in the SRAMs is valid after power-up, after BIST, or for a channel that lost a hop.
Instead of clearing the macros, every channel carries a ``fresh`` flag and a fill count. The first
pass of the new window takes zero for every bin it reads, and the pass setup takes zero for the
oldest pair until 128 pairs have been written since the restart, because every restart clears the
fill count. Zero state is the exact transform of an empty window, so the recursion is exact from
the first hop. A hop that still waits for its pass at the restart belongs to the old window and is
passed on its bins first. A restart therefore
costs no SRAM cycle and no power, and the sample port is open as soon as the resets are released.

Clocks, resets and modes
------------------------

========= ============================== =========== ======================================
Clock     Source                         Period      Domain
========= ============================== =========== ======================================
clk       north pad                      8.474 ns    Everything but the two below
smp_clk   west pad, forwarded with data  25 ns       Sample capture and FIFO write side
tck       south pad                      100 ns      TAP
rpt_clk   east pad, clk divided by 2     16.948 ns   Output only
========= ============================== =========== ======================================

The three input clocks are asynchronous to each other. Every crossing uses ``sync_2ff`` or the
FIFO's Gray pointers and is bounded with ``set_max_delay`` in the constraints. The BIST fail bits
cross into tck as quasi-static data, read only while the synchronized done bit is 1.

The report data registers are in the clk domain and load only on the edge at which ``rpt_clk``
falls, so the receiver samples them one clk period later on the rising edge of ``rpt_clk``. The
setup window is 8.474 - 7 - 0.25 = 1.22 ns, and 5% derate on the two unshared pad paths (about
3.8 ns each) leaves 0.84 ns for skew between the data and the clock. The divider and the 17 data
registers therefore sit together at the centre of the report pads on three leaf buffers under one
driver, with ``rpt_clk``'s pad in the middle of the group, and all 18 pads are of one type. The
timer would also check hold against the ``rpt_clk`` edge that rises on the launching clk edge,
which never carries new data, so a hold multicycle of one cycle covers these paths. The testbench
asserts in every run that the report outputs change only on the clk edges at which ``rpt_clk``
falls.

Each input clock has its own reset (``rst_n`` north, ``smp_rst_n`` west, ``trst_n`` south). Each
asserts asynchronously. ``rst_n`` and ``smp_rst_n`` are released through ``reset_sync`` in every
domain that they reset, and ``trst_n`` resets the TAP controller directly. In test mode the resets
come straight from their pins. Minimum lengths and effects are in the interface page.

======= ========= ======= ==================== ===========================================
Mode    test_mode scan_en clk, smp_clk, tck    What is timed
======= ========= ======= ==================== ===========================================
func    0         0       8.474, 25, 100 ns    Detection at full rate
shift   1         1       40 ns each, in phase Scan shift through the eight chains
capture 1         0       8.474, 25, 100 ns    Launch and capture at the functional period
bist    0         0       8.474, 25, 100 ns    BIST at full rate under TAP control
======= ========= ======= ==================== ===========================================

Clock gating
------------

Release 1.0 clocked every one of its 9,461 registers on every edge, and the workload drew
101.3 mW at the typical corner. By the sign-off's power of each instance, the registers took
47.7 mW, almost all of it at their clock pins (a register whose data stands still draws 3.8 to
5.1 uW), and the clock tree 17.2 mW, 12.4 mW of it in the leaf buffers. Most registers load far
less often than once a cycle, so release 1.1 clocks them through gates. The gates stop the clock
at the register pins and at the tree below each gate. The target is a workload power of at most
70 mW.

Every gate is an instance of the ``clock_gate`` wrapper, which holds one ``sg13g2_slgcp_1``, a
latch-based gate with a test enable. The test enable is ``scan_en`` in every gate, so every gated
register shifts. Synthesis keeps each gate and infers none of its own.

Enables
~~~~~~~

A register goes below a gate only if it keeps its value in some cycles in release 1.0. Its gate's
enable is the OR of every condition under which any register of its group is assigned in 1.0:
the unit's normal activity, every synchronous clear, restart, abort and start cycle, done, and
writes from other units. With the enable at 0, every register of the group therefore keeps its
value, and each register keeps its own load condition below the gate. The enables are formed from
registers and a shallow decode of them.

Some registers load on every cycle and are qualified by a valid bit. Two groups of them, the
configuration unit's records and table writes and the detector's item test registers, are gated
on a change: the gate opens in a cycle in which the new value differs from the held one, so every
register holds the same value in every cycle as in 1.0. This costs an XOR a bit and an OR tree,
and is used only where the values stand still for long stretches and come from registers a few
gates away. These registers have no reset, as in 1.0, so after reset their compare is unknown in
a four-state simulation, and so is their gated clock, which the kit's flop models do not take as
an edge. Each of these gates therefore also opens on every event that sets a valid bit that
qualifies its registers, so that every such register loads a known value on a known clock edge
before it is read.

Each unit's per-channel registers (chirp counts, channel state of the delay line, stored hops,
trackers, held records, FIFO entries) share one gate, and each array is written in one block as
in 1.0. A gate per channel would keep the idle channels still while one is served, which is worth
about 0.2 mW in all, but it splits each array across several clocks, which the sign-off's
mutation analysis reads as a memory that it cannot model.

A gate over registers with an asynchronous reset is also open while the core reset is asserted,
where its enable does not already include ``link_hold``. The reset does not need a clock, but a
simulation that starts with the reset already low sees no falling edge, and such registers then
take their reset values only on a clock edge.

The gates, their groups and enables are listed below. The duty is the share of its clock's edges
that reach the group's registers in the workload run of the testbench (``make gate-duty``, which
counts the gated clock edges of the RTL). The saving is the 1.0 power of the group's registers and
of their share of the clock tree, from the sign-off's power of each instance, times one less the
duty.

=============== ================ ===== ========= ======================================================== ======= =========
Unit            Group            Gates Registers Enable                                                   Duty    Saving
                                                                                                          (%)     (mW)
=============== ================ ===== ========= ======================================================== ======= =========
peak_detect     track            1     984       enter, leave or drop of a pass, ``restart_mask``,        1.29    6.12
                                                 ``refine_done``, core reset
hop_sched       stored           1     684       a hop enqueued                                           0.59    4.00
delay_line      channel          1     540       ``link_hold``, ``restart_all``, a lost hop, a sample,    1.77    3.23
                                                 the pop of a pair
peak_detect     finish           1     506       last evaluated slot of a pass                            0.59    3.14
mbist_collar    read (each       11    384       the collar's own read, one cycle after it                0.00    2.76
                collar)
delay_line      queue            1     281       pop or push of the pair queue                            1.18    1.88
report_framer   hold             1     256       a record of any source                                   0.00    1.70
cfg_decoder     records          1     233       a change of a record or table write register, a table    0.17    1.59
                                                 write, a readback, a lost hop, a restart due
cfg_decoder     control          1     208       register write, BIST start, core reset                   0.00    1.43
chirp_gen       count            1     204       ``link_hold``, a sample                                  1.18    1.14
peak_refine     refine           1     180       start, busy, done, core reset                            2.96    1.13
cfg_decoder     status           1     124       every counter's event, a restart due, a lost hop,        0.05    0.84
                                                 ``link_hold`` released, RUN rising, core reset
peak_detect     hold             1     128       magnitude slot 0 or 1 of a lane                          1.18    0.80
peak_detect     record           1     122       decision written, refinement done while a record waits,  0.59    0.76
                                                 core reset
hop_sched       bank             1     122       start of a pass                                          0.59    0.71
peak_detect     tested           1     105       a change of a tested item register, an item selected     4.13    0.69
hop_sched       queue            1     100       abort, start, lost hop, enqueue, ``restart_all``         1.18    0.64
peak_detect     pass             1     105       last evaluated slot, a new pass peak, core reset         0.99    0.63
report_framer   queue            1     89        flush, queue write or read, prefetch, core reset         0.01    0.57
chirp_gen       queue            1     79        pop or push of the chirp read queue                      2.36    0.51
cfg_decoder     packet           1     65        ``link_hold``, header, payload or end word, core reset   0.20    0.45
peak_detect     pass_info        1     64        first slot of a pass, first slot at the magnitude stage  1.18    0.40
peak_detect     stream           1     200       valid slot at the magnitude stage                        75.52   0.39
smp_link        entry            1     160       a FIFO write (``smp_clk``)                               4.48    0.34
peak_detect     best             1     210       evaluated slot, core reset                               74.34   0.34
mbist_ctrl      march            1     26        start, sequencing, draining, compare, core reset         0.00    0.19
report_framer   shift            1     48        ``rpt_clk`` falling                                      50.00   0.15
smp_link        word             1     20        read of a FIFO word                                      4.48    0.11
Total                            38    6,227                                                                      36.6
=============== ================ ===== ========= ======================================================== ======= =========

The saving of 36.6 mW is an upper bound, which leaves 64.7 mW. In 1.0 the clock tree had 1,633
buffers and drew 17.4 mW, counting the SRAM and report bus buffers, of which the leaf buffers drew
12.4 mW and the buffers above them 5.0 mW. The tree above the gates still runs, and the part of
it that fed the gated registers (3.3 mW) shrinks only as far as the tree builder needs fewer
levels for 38 gates than for 6,227 registers. Each gate adds its own clock pin, about 8 uW, and
the enables and change compares add some logic. The workload is therefore expected at 65 to
69 mW. The first cut of the plan, without the finish, held magnitudes, records and table writes,
reached only 72 to 74 mW.

These stay ungated:

* The lanes (``bin_lane``), the strips' read registers (``bin_store``), the dechirp pipeline, the
  table's read register, the scheduler's slot, twiddle and bin registers and the detector's
  magnitude pipeline and decision registers. They load on every cycle, mostly with new data, and
  the valid-qualified stages are busy 75 to 83% of the time, so a gate would save under 2 mW and
  change what these registers hold while idle.
* The pass setup stages of the delay line (``old_*``, ``decay_*``, ``weighted_*`` and the hop
  terms, 396 registers, 2.4 mW). The oldest-pair stage loads the delay line's read data, which
  may change in any cycle as far as the registers show, so only a change compare could gate it,
  and that compare follows an SRAM read access of up to 6.7 ns and misses setup at the gate. The
  stages after it would need a compare behind the weighting product and the 24-bit addition.
* The registers at the sample and report ports and their skew group (``rpt_data``, ``rpt_valid``
  and the ``rpt_clk`` divider), because their clock arrival is set for the port budgets.
* Synchronizers and reset synchronizers, the TAP on ``tck``, and every valid bit and pulse that
  loads on every cycle.
* Every SRAM clock pin. Each SRAM has its own enable, and its clock keeps its lead of 0.3 to
  0.5 ns ahead of the registers.

The gate's latch has no reset. ``clk`` and ``smp_clk`` run during each reset, so the latch holds a
known enable before the first edge after the release. Gated registers without a reset are all
qualified data, as in 1.0, and reach no control output before they are loaded.

A gate's clock pin is reached earlier than its registers by the tree below it, about 0.5 ns for
one or two levels. An enable launched by a register therefore has about 7.2 ns from the launch,
less the setup of the latch. The longest enables are the record compare behind the register
readback multiplexer and the pass peak's 32-bit compare (``pass_replace``). The worst slack of
the enable paths is reported apart from the rest in every mode and corner.

In shift every gate is open through its test enable, so scan shift power does not fall and
functional stays the heavier workload. In capture the functional enable decides, so a capture
pulse reaches a gated register only when its enable is 1, as in functional mode. Gating changes
no clock domain, so the chains and lockup latches keep their rules.

The gated RTL is proved equal to the release 1.0 RTL, register by register, with the gates taken
as enables (``make equiv-release``). The proof fails on any missing enable term, and ``make
equiv-release-fails`` shows it failing on a copy whose chirp count gates lack ``link_hold``.

Pads and floorplan
------------------

The pad ring has 85 pads: 65 signals, five VDD and five VSS for the core, and five IOVDD and five
IOVSS for the ring. A pad is 80 by 180 um, and the bond pad and seal ring take 140 um more, so a
side of length L holds (L - 640) / 80 pads. South needs 25 slots and west 22, which would make
the die pad-limited at 2,640 by 2,400 um. Two findings of the layout make it 2,800 by 2,480 um:

* The kit's I/O supply pads break the contact spacing rule where they abut another pad, so the
  sixteen north pads stand 10 um apart. That takes 150 um, and the die is two pad pitches wider
  so that nine north slots stay free for the temperature sensor.
* The first synthesis gave 0.93 to 0.96 mm2 of standard cells. At 52% of the free area they need
  a core of 3.33 mm2, and a 2,400 um die leaves at most 3.30 mm2 inside the pad ring and core
  ring, so the die is one pad pitch taller.

====== ================================================================ ========== =====
Side   Signals                                                          Supplies   Pads
====== ================================================================ ========== =====
West   smp_clk, smp_rst_n, smp_data[15:0], smp_tag[3:0]                 none       22
South  tck, tms, tdi, tdo, trst_n, test_mode, scan_en, scan_in[7:0],    VDD, VSS   25
       scan_out[7:0]
East   rpt_clk, rpt_valid, rpt_data[15:0]                               VDD, VSS,  22
                                                                        IOVDD,
                                                                        IOVSS
North  clk, rst_n                                                       3 VDD,     16
                                                                        3 VSS,
                                                                        4 IOVDD,
                                                                        4 IOVSS
====== ================================================================ ========== =====

Inputs use ``sg13g2_IOPadIn``. The report bus and ``rpt_clk`` use ``sg13g2_IOPadOut16mA``,
``scan_out`` uses ``sg13g2_IOPadOut4mA``, and ``tdo`` uses ``sg13g2_IOPadTriOut16mA``. The report
pads take the 18 lowest east slots with ``rpt_clk`` in the middle, and the east supplies sit
beside the notch. The nine free slots on the north side are left beside the notch for the
temperature sensor's pads. The board is taken as 5 pF on every output and a 1 ns transition on
every input. I/O fillers close the ring between the placed pads.

The pad ring and its core ring leave about 2.10 by 1.78 mm. The core's northeast corner, a quarter
of its width and height, is the notch kept for the temperature sensor: it holds a hard placement
blockage, routing blockages on every layer, and no grid. The macros take 1.316 mm2 (four 416.64 by
191.34 um, six 685.49 by 219.77 um, one 784.48 by 118.78 um). Every macro pin lies on the bottom
edge on Metal2 and Metal1 to Metal4 are blocked over the macros, so macros are placed in R0 or MX,
each with its pin edge facing the logic that uses it across a channel. The west, south and east
edges below the notch stay free of macros, because the sample, test and report pads enter there.

The core is sized so that standard cells fill 52% of the free core area, which is the core less
the notch and the macros. The strips are stacked in two columns, one for each lane (S0 to S2 for
lane 0, S3 to S5 for lane 1), back to back in pairs so that each pin edge faces a channel that
holds that lane's pipeline. The table and delay lines face the front-end band, which holds the
configuration decoder, chirp generator, dechirp, pass setup and scheduler. The peak detector,
refinement and report output registers sit in a band along the east edge below the notch, and
the sample link along the west edge beside its pads. The channel heights come from the area by
unit of the first synthesis, recorded in the synthesis run record.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run horizontally and cross the SRAMs' Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). TopMetal1 straps run vertically and TopMetal2 straps
horizontally, joined to a core ring on TopMetal1 and TopMetal2 that the five VDD and five VSS
pads feed. No signal uses TopMetal1 or TopMetal2.

The grid is sized for 1.25 times the heavier of the functional workload and scan shift with
random fill. In release 1.0 the functional workload drew 101.3 mW at the typical corner and shift
with random fill 33.2 mW without the pads. Every SRAM enable is held off while ``scan_en`` is 1,
so shift draws no SRAM current, and every clock gate is open in shift, so the gates of release 1.1
lower only the functional workload, which stays the heavier one. The drop limit is 1.6% at the
workload itself, which is 2% at 1.25 times the load.

Test
----

Every flip-flop becomes a scan flop in one of eight chains, stitched by location after the first
global placement and balanced to within one flop. A lockup latch (``sg13g2_dllrq_1``) sits
wherever a chain passes from one clock domain or edge to another, except from a falling-edge flop
to a rising-edge one (the TAP's ``tck`` run into the core run of chain 2). That step is already a
half-cycle path, and a latch there would lose a shift. No chain ends on a synchronizer's first
stage. Gated flops are on the chains of their clock, and every gate is open in shift, so
every flop is clocked on every shift cycle. The scan ports stand in the RTL with ``scan_out``
tied low, and are wired by the stitching.

The tester applies scan patterns as follows, one clock domain at a time for capture:

1. Set ``test_mode`` to 1 and ``scan_en`` to 1, and shift the chains at 25 MHz on all clocks.
2. Set ``scan_en`` to 0 and wait at least 200 ns for it to settle across the die.
3. Give two pulses of the domain's clock at its functional period (8.474 ns for clk), the first
   to launch and the second to capture.
4. Set ``scan_en`` to 1 and shift the result out while the next pattern shifts in.

Because the launch comes from a functional edge with ``scan_en`` already low, every path between
the two pulses is the functional path, timed in the ``capture`` mode at the functional period.
``rst_n`` and ``smp_rst_n`` stay high through shift and capture. In test mode they reach the flops
straight from their pins, so they are pulsed only between patterns, with the clocks stopped.
``trst_n`` also stays high through shift and capture. The TAP's flops are on the chains and
``trst_n`` resets them directly, so a tester that parks the TAP with ``trst_n`` low holds those
flops in reset, and the chain test fails on a good part.

The tester gets a chain flush (0011 repeated through every chain, with the expected ``scan_out``
on each shift cycle) to show that every chain shifts end to end. The capture patterns that the
project simulates are random, 300 for each clock domain, and no ATPG was run, so they carry no
fault-coverage figure. They show the capture sequence and compare the routed netlist with the
placed one, and they are not part of the tester's files.

Every SRAM enable, functional and BIST, is gated with ``scan_en`` in its wrapper, so shift leaves
the SRAMs as they are and a test of shift alone keeps the table. After the last pattern the tester
pulls ``rst_n`` and ``trst_n`` low while ``scan_en`` is still 1, and releases them once
``test_mode`` is 0. The interface page gives this sequence and the state that it leaves. The
testbench run ``jtag`` checks it: it loads the table, shifts for about 3,000 clk cycles while the
sample bus keeps the SRAM ports busy, ends with table writes of zero, leaves test mode through the
resets, and must then detect a chirp at its planted arrival without loading the table again. The
RTL has no chains, so there the registers run on through the shift and drive the SRAM pins, which
the gating must stop. The routed netlist shifts its flops instead.

The BIST runs March C- through the SRAMs' BIST ports in four groups, so that no more than about
18.5 mW of SRAM load is active at once, in 28,160 core cycles. The TAP sequence for the tester is:
load instruction BIST_CTRL (0x8) and shift 1 through Update-DR, wait 30,000 clk cycles, load
BIST_STATUS (0x9), and shift 12 bits until bit 0 (done) reads 1. Bits 11:1 must then be 0. The
TAP clears BIST_CTRL within three ``tck`` periods after done rises, which reading BIST_STATUS
gives. Until then the bit reads 1, and a release of ``rst_n`` starts another run.

Functional ECO (release 1.2)
----------------------------

Release 1.2 changed one behaviour of release 1.1, as an ECO on its routed layout. A table write
that the table's arbiter refuses because a BIST run holds the port was lost in 1.1 without a
trace. Since 1.2 it is counted in ``TABLE_DISCARDS``, so that a host that booted inside a run
started by the release of ``rst_n`` sees that its table load did not take effect. The interface
page (Configuration packets, BIST) gives the exact cycles. The same release added an assertion that
two pops of one channel's pairs are at least four cycles apart, and the testbench cases for both.

From release 1.3 on these changes are part of ``rtl/`` and ``tb/``, and the flow builds them like
any other logic. Release 1.2 itself, with its patches, cut and ECO stages, is rebuilt from its own
commit (README, Releases).

Spare cells (release 1.3)
-------------------------

Release 1.3 is a full layout of the same floorplan with release 1.2's function in the sources,
and its base holds spare cells, so that a logic fix after tapeout can be made in the metal layers
alone (release 1.4). A spare is an unused gate or flip-flop placed and fixed in the base, with
its inputs tied and its output open. A fix connects it with new wires and vias.

Base layers
~~~~~~~~~~~

The base of release 1.3 is every cell that its whole flow places: the synthesized and repair
cells, the clock tree, the spares, the tie cells, the antenna diodes of global routing, the
decaps, the delay cells and lead trims of the repairs after routing, and the fill cells. A
metal-only fix adds, moves, removes and resizes no cell and takes out no fill cell. It changes
only the signal wiring on Metal1 to Metal5 and the vias Via1 to Via4 between them, and the metal
fill of those layers, which is drawn again around the new wires. The cells' pins lie on Metal1,
so no new connection needs Cont. Every layer up to Cont (Activ, GatPoly, the implants and wells),
TopVia1, TopMetal1, TopVia2 and TopMetal2, the power grid and the pads stay as they are. The Activ and GatPoly fill is drawn from the cell outlines alone, so
a change of wiring cannot change it.

A metal-only fix meets an antenna violation on a new net by a change of layer, never by a diode,
and a hold miss by a spare buffer. The sign-off's frozen check with ``base_layers`` compares
the cells and their places, fill cells included, with release 1.3's layout. It does not compare
shapes, so a metal-only level also keeps the layers up to Cont and from TopVia1 up under
``layers``, and the grid's special wires with them.

Islands
~~~~~~~

Spares stand in islands. An island takes two adjacent rows, 45 um of them, with its gates in
one row and its flip-flop and tie cells in the other. The islands are placed by ``flow/spares.tcl``
after the macros, pads and grid and before global placement, and every spare is fixed there:

1. A grid of 9 by 8 points, 211.7 by 222.5 um apart (``SPARE_PITCH`` of 220 um fitted to the
   core), is laid over the core. A point takes the nearest free pair of rows within 55 um, and is
   dropped if it has none, or if an island already stands within 110 um.
2. Free places are sampled every 20 um along every fifth row. While a sample lies more than
   ``SPARE_REACH`` (150 um, straight-line) from every island's centre, an island is added at the
   free place nearest the sample that covers the most such samples.

Because the samples lie 20 um apart on every fifth row, a cell between them can lie up to about
15 um beyond ``SPARE_REACH``, so the reach report's limit is 165 um.

Rows under a hard or partial blockage are not free, so no island stands in the notch, in the
channels between macros, over a macro or in the pad ring. On the floorplan of releases 1.0 to
1.2 this gives 46 grid islands and 15 added ones, 61 in all.

Each island holds the cells below. The mix was chosen from the changes that a fix of this design
is likely to need, and checked against the cut of a sample change (Cut for a metal-only fix).

================ ===== =========================================================================
Cell             Count Use in a fix
================ ===== =========================================================================
sg13g2_inv_1     2     Polarity of a new term, or an OR from a NOR or NAND
sg13g2_nand2_1   1     An AND term, or an OR of inverted terms
sg13g2_nor2_1    1     An OR term into a counter or clock gate enable (with an inverter)
sg13g2_a21oi_1   1     A qualified term (A and B, or C), such as a valid bit on an event
sg13g2_o21ai_1   1     A term gated by an enable, or a NOR when its B1 input is tied high
sg13g2_mux2_1    1     A load enable for a held register, or a choice of source
sg13g2_xor2_1    1     One counter bit, a parity or a comparison
sg13g2_buf_2     1     Drive for a long new wire, or delay on a short path that misses hold
sg13g2_sdfrbpq_1 1     A new state bit or pipeline stage, already clocked, reset and scanned
sg13g2_tielo     3     Ties the inputs low, at most eight pins each
sg13g2_tiehi     1     Takes a flop's reset pin when the fix needs no reset, or an input high
================ ===== =========================================================================

An island has 10 spare cells and 4 tie cells, and serves a fix of one bit: a wider register or
pipeline stage (W bits) takes W islands, which for 16 bits reach 550 to 800 um from the unit, so
it is out of reach of a metal-only fix. Its 18 gate inputs and the flip-flop's D and SCD
pins are tied low, 20 pins on three tie-low cells (8, 8 and 4), below the kit's fanout limit of 8.
Stitching later moves SCD onto the chain. The tie-high cell has no load in the base. The gates'
outputs are left open.

Spare cells are named ``spare_<island>_<type>_<n>``, for example ``spare_x3y4_nor2_0``. The
island is named after its grid point (column x, row y) or, for an added island, after the grid
cell that holds it with a letter where two share a cell. The tie nets are ``spare_<island>_low_<n>``.
The spare map (``doc/spare_map.csv``) lists every spare with its type, clock, island and place. It
is written from the routed layout and checked against it (Spare map and reach).

Spare flip-flops
~~~~~~~~~~~~~~~~

Every spare flip-flop is a scan flop (``sg13g2_sdfrbpq_1``) with its D tied low and SCE on
``scan_en``, so that a flop that a fix takes into use is already clocked, balanced, reset and
scanned. Each is a sink of its clock's tree and is stitched by location into its clock's run of
a chain, like every other flop, so that chains stay within one flop of each other and a lockup
latch stands wherever a chain changes clock or edge.

============ ============================== ==================================== =====
Clock        Islands                        Reset pin                            Flops
============ ============================== ==================================== =====
``clk``      every island                   the core reset after the test-mode   61
                                            bypass (``u_core.u_core_reset``)
``clk``      the island beside the sample   the reset of the link's core side    1
             link's FIFO                    (``core_rst_n`` and ``link_seen_n``)
``smp_clk``  the island beside the sample   the sample reset after its bypass    1
             link's FIFO                    (``u_core.u_sample_reset``)
``tck``      the island nearest the         ``trst_n``, which resets the TAP     1
             macros' centre, beside the TAP directly in every mode
============ ============================== ==================================== =====

Core islands take the ungated ``clk``. The sample link's FIFO stands at the west edge beside the
front-end band, which reads it, so the island nearest the west edge at that band's height (the
gap between the two highest macro rows) takes a ``smp_clk`` flop and a core-side flop on the
link's own reset, which clears the FIFO's read side when ``smp_rst_n`` is pulsed alone. The TAP is
placed between its pads and the fail bits of the eleven collars, near the macros' centre, so the
island nearest that centre takes its ``tck`` flop. Each spare flop's reset pin is wired in the base to its domain's reset net, after the
test-mode bypass, before placement. The reset net's buffer tree is then built with the spare flop
as one of its loads, so its load, slew and recovery are signed off with the base, and a fix adds
no load to the reset tree. A spare flop resets to 0, which its tied D also gives, so function,
shift and capture are unchanged. A fix that needs no reset moves the pin to the island's tie-high
cell.

The following logic is out of reach of a metal-only fix:

* The report port registers, ``rpt_clk`` divider and the report pads, which are placed as one
  skew group at the east edge on their own leaf buffers (Clocks, resets and modes). A new flop
  there would need its own leaf buffer, and a spare flop elsewhere sits on the core tree.
* Registers behind a clock gate: a spare flop takes the ungated clock, so a fix that needs a
  gated register uses a mux as load enable, or the gated register's own enable.
* A fix that needs a falling-edge flop (the TAP's ``tdo`` side), since every spare flop takes
  the rising edge.
* A fix that needs a synchronizer stage, since a spare flop's run in its chain does not keep it
  off the end of the run.
* The SRAM pins' clocks and the clock gates themselves: the clock trees are never changed.

Spare map and reach
~~~~~~~~~~~~~~~~~~~

``make spare-map`` writes ``doc/spare_map.csv`` from the routed layout: one row for every spare
with its type, master, clock, island, place (lower left, in um) and orientation. The map is one of
the hand-off views. ``make spare-check`` holds the layout to the map and to these rules:

* the same spares, with the same master, clock, island and place, every one fixed and named as
  above, and every island with its full mix in two adjacent rows at most 45 um wide,
* every spare gate input and flop D on a tie-low net of its own island, at most eight loads to a
  tie cell, and every spare gate and tie-high output open,
* every spare flop on the rising edge of its clock's pad through its tree, with its reset from
  its domain's source, SCE on ``scan_en`` and a place in its clock's run of a chain.

``make spare-reach`` gives, for every logic cell (spares, tie, fill, decap, antenna, clock-tree
and clock-gate cells left out), the straight-line distance to the nearest island's centre and to
the nearest spare of each type, with the worst and median for each unit. It fails if a cell lies
more than 165 um from every island. It also gives the distance from the TAP's flops to the
``tck`` spare and from the ``smp_clk`` flops to theirs.

Cut for a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps every clock gate's enable and every counter's increment enable as a net of its
own under its RTL name (57 nets, such as ``u_core.u_cfg.status_enable`` and
``u_core.u_cfg.table_refused``). A fix then finds the net that it changes in the layout by name.
The kept nets are the events and enables as the RTL names them. Where a counter's condition is
an expression, or its event also feeds other logic, the counter's own select is not a net of its
own. ``u_core.lost_valid``, for example, drives the LOST_HOPS count on 31 pins and also the lost
record, its pending registers and two gate enables, so a term for the count alone must move only
the counter's loads.

The cut of a metal-only fix is the fewest new nets whose drivers make the layout's own netlist
equal to the synthesized netlist of the patched RTL, not the fan-in cones of the changed
registers (as the 1.2 ECO's cut was). A new net may take all the loads of an existing net or
only some of them. For the LOST_HOPS case above the cut is two new nets, the count's enable and
its complement, over the counter's 31 pins, which takes five cells of one island. The sign-off's
equivalence proves the result.

Estimate
~~~~~~~~

These figures were taken before the first layout, from the island placement on the floorplan of
releases 1.0 to 1.2, the kit's typical Liberty and release 1.2's sign-off power. They are
estimates.

=================================== ===========================================================
Item                                Estimate
=================================== ===========================================================
Islands                             61
Spare cells                         857: 549 gates, 64 flip-flops, 244 tie cells
Share of the synthesized cells      1.4% of 61,737
Spare area                          11,050 um2, 1.1% of the synthesized cell area
Utilization of the free area        51.6% for the synthesized cells, 0.6 points more with spares
Leakage                             about 0.13 uW at the typical corner
Clock power                         about 0.32 mW (62 ``clk`` flops at 5.1 uW, the others less)
Workload power                      about 66.2 mW against the goal of 70 mW
Chain lengths                       9,525 flops: five chains of 1,191 and three of 1,190
=================================== ===========================================================

The layout of release 1.3 (``record run 04cfb44``) holds these 857 spares in 61 islands, 11,037
um2 of cells, with chains of 1,190 and 1,191 flops, and its workload power is 66.28 mW
(``runs/respin.rst``).


Metal-only fix (release 1.4)
----------------------------

Release 1.4 mends three faults of release 1.3 in Metal1 to Metal5 and their vias, with spare
cells of the base. The interface page (Resets, Configuration packets, Release differences) gives
the behaviour that changes.

* ``smp_rst_n`` cleared the core side's link synchronizer at once, so ``link_hold`` rose between
  clk edges and reached registers as data and clock-gate enables. The synchronizer now clocks
  ``smp_rst_n`` through both its flops (``reset_sync`` with ``SYNC_ASSERT``), so the link reset
  reaches the core on the second clk edge after it falls and is released as before.
* Registers with an asynchronous reset drove the table SRAM's enable, write enable, address and
  BIST select. A second synchronizer gives ``table_rst_n``, which falls on the first or second clk
  edge after ``core_rst_n`` falls, rises with it, and equals it in test mode. ``table_wr_valid``,
  the chirp queue's valid bits, the scheduler's ``pass_active`` and twiddle count, and
  ``bist_active`` are reset by it, and the twiddle request reads the link's own reset in place of
  ``link_hold``, whose core reset term it no longer needs.
* ``STATUS`` bit 0 takes ``RUN`` unmasked, so it reads 1 while ``RUN`` is set during a BIST run.

Nothing else changes. The patches in ``eco/`` hold the change (01 to 03) and its tests (04, the
``bist_busy`` bench run, and 05, the reset sweeps with the layout's delays).

Cut and spares
~~~~~~~~~~~~~~

``make eco`` synthesizes the patched copy, and ``scripts/metal_cut.py`` finds the cut on release
1.3's routed netlist, with the two new synchronizer flops taken by the spare flops of islands x3y3
and x3y4, 140 and 174 um from the core reset's bypass mux. The cut is 15 nets with five new
cells: ``table_rst_n`` as one OAI21 with an inverter, three tie-high cells for the flops that lose
their reset, and moved pins for the link synchronizer's D pin, the twiddle request's term and the
busy bit. ``scripts/eco_spares.py`` places each new cell in the nearest island with a free cell of
its type, reads each net from its nearest copy in the reset and signal trees (counting a buffer
stage as 60 um, and a new load on a tree's root or first buffer as 400 um more), and drives the
13 reset pins of ``table_rst_n`` from a buffer in the OAI21's island through five branch buffers
and four repeaters. The sign-off's equivalence proves the fixed netlist equal to the patched RTL.

============================== ==============================================================
Item                           Figure
============================== ==============================================================
Spares connected               18 of 857: 2 flip-flops, 1 OAI21, 2 inverters, 10 buffers and
                               3 tie-high cells, in 11 islands
Pins connected                 53
Nets touched                   49
Nets routed again              88 by the frozen check (``record run a8c9bda``), against a goal
                               of at most 192 (twice the 96 nets that the first cut touched)
Cells added, moved or removed  none; the frozen check's ``cells_added`` counts the 3 tie-high
                               spares, which had no connection before
============================== ==============================================================

The spares that the fix uses are listed in the spare check's list
(``build/eco/cut/spares_used.txt``), which exempts them from the tie, open-output, reset and
chain-link rules. A later fix takes its spares from the others.
