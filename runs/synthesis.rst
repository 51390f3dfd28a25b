First synthesis
===============

The whole chip was synthesized at the slow corner (1.08 V, 125 C) from the RTL at commit
e8e4bca, once at each legal lane count, against the flow constraints (``constraints/flow.sdc``:
functional clocks, ``test_mode`` and ``scan_en`` free). You can repeat the runs with
``make synth``, ``make synth-lanes4`` and ``make synth-units``. Each takes 10 to 20 seconds on
four threads, and the results lie in ``build/synth``, ``build/synth/lanes4`` and
``build/synth/units``. Every flop is one with a scan twin, every register of the RTL keeps its
name, and no clock gate is inferred. The RTL instantiates no clock gate, so the netlist has
none.

Cell count
----------

=============================== ============ ============
Figure                          LANES = 2    LANES = 4
=============================== ============ ============
Cells, pads and SRAMs included  60,527       89,403
Standard cells                  60,427       89,303
Registers                       9,122        11,707
Buffers                         4,314        5,860
Standard-cell area (um2)        923,978      1,304,230
=============================== ============ ============

The specification plans about 32,000 cells. LANES = 2 is the value nearest to that, and it is
kept, but the design is far off the plan: 60,427 standard cells is 1.9 times the estimate. Four
lanes add about 27,900 cells by the runs that keep the units apart: 19,100 in the two extra
lanes, 8,000 in the peak detector, which holds edge magnitudes for every lane, and 1,000 in the
strip crossbar. The standard-cell
area at two lanes is at the top of the 0.75 to 0.95 mm2 that the plan assumed when it sized the
core, and the registers are 9,122 against the plan's 5,000 scan flops. Nothing was cut or added
to move the count.

Area by unit
------------

The table comes from a run that keeps every unit as its own module (LANES = 2). Its total is
2% above the flat run, because logic is not optimized across the units' borders there. SRAMs
are left out, and the BIST collars are shown together.

=============== ========== ============ =========
Unit            Cells      Area (um2)   Registers
=============== ========== ============ =========
peak_detect     15,458     259,008      2,978
bin_lane (2)    19,273     231,083      1,074
hop_sched       6,010      107,889      1,304
delay_line      6,347      100,074      1,061
cfg_decoder     2,576      48,705       636
mbist_collar    2,371      38,040       428
(11)
report_framer   1,900      33,562       424
dechirp         2,312      28,355       146
chirp_gen       1,326      23,119       286
peak_refine     1,305      18,965       180
bin_store       1,119      18,696       216
smp_link        894        17,654       243
mbist_ctrl      196        4,142        59
jtag_tap        231        3,925        49
courser_core    243        2,277        6
table_mem       87         2,050        32
Total           61,648     937,543      9,122
=============== ========== ============ =========

The peak detector is the largest unit, larger than both lanes together in area. Its per-channel
tracker state, the held edge magnitudes and the pass peak are all in flops (2,978 of them). The
scheduler's ready queue and the delay line's per-channel state add another 2,365 flops.

Worst paths
-----------

Synthesis builds against an estimate of the layout and reports that the core clock is met by
that estimate. Its own timing of the netlist, with ideal clocks, wires by fan-out and no repair,
is the sharper view, and the worst path of each unit by it is below (``build/synth/endpoints.txt``
and ``paths.txt``).

============== ========= ========= ======================================================
Unit           Slack     Failing   Worst path
               (ns)      ends
============== ========= ========= ======================================================
report bus     -2.764    17        ``u_framer.rpt_data[*]`` through the 16 mA pad
                                   into 5 pF
lanes          -1.268    214       ``second_twiddle_sum`` to the product register
                                   ``second_m2``, one 19 x 17 product in one cycle
dechirp        -1.131    19        ``wait_data`` to ``im_re``, the complex product
TAP            -0.915    1         ``u_queue_collar.fail`` to ``dr_shift[11]``, against
                                   its crossing bound of 8.474 ns
delay_line     -0.820    44        ``old_pair`` to ``weighted``, the window-end weight
                                   product
chirp_gen      0.188     0
peak_detect    0.351     0
hop_sched      0.361     0
============== ========= ========= ======================================================

The report bus figure is not a real miss. With ideal clocks the rpt_clk edge at its pin does
not include the divider and its own 16 mA pad (about 4 ns), which the data path does include.
Sign-off times it with propagated clocks, where the window is the 1.22 ns of the plan less the
skew between the pads.

The lane products are the real risk. The operator estimate has a 19 x 17 product whose inputs
arrive at 0.38 ns give its outputs at 7.43 ns, so a product that starts at a register and ends
at a register in one cycle leaves nothing for wires. The dechirp product and the delay line's weight
product follow at about 1 ns short. These three want a carry-save register inside the product,
or the product split over the two edges that the plan gives each complex multiply.

Checks on the netlist
---------------------

The early sign-off run on the synthesized netlist (``make early``) passes every check that it
makes in all four modes:

::

    PASS  lock         2 of 2 items passed
    PASS  constrained  33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          40 of 40 items passed
    SIGNOFF PARTIAL courser_chip (not signed off)

The equivalence script proved the synthesized netlist equal to the RTL in functional mode in
13 seconds. ``make equiv`` then proved the placed netlist of a placement made from the same
synthesized netlist, with 9,436 scan flops, three lockup latches and the chains stitched, equal
to the RTL in 11 seconds. The check was seen to fail on a copy of that placed netlist in which
the two inputs of the gate before ``u_framer.rpt_data[0]`` were swapped (exit 1, not
equivalent, after a minute).

After the RTL changes for the restart and BIST cases, the same one-step proof of the placed
netlist gave no answer: in CI at ea728fe the search for a register relation used up its share
after 2,306 seconds (exit 2), with the three lockup latches reported without partner, and a run
on the placed netlist of 5c6e384 was still searching after 30 minutes. The synthesized netlist of
the same RTL passed in about a minute, and the placed netlist passed against the synthesized one
register by register, once the scan data inputs were held low as well as the scan enables. The
equivalence script now takes that route: synthesized netlist against the RTL, then placed
netlist against the synthesized one in mode strict. Both steps passed on the placed netlist of
5c6e384 and in CI at 7c4fe0f. ``make equiv-fails`` turns the first two-input NAND of the placed
netlist into a NOR; the second step then ended with 'not equivalent' (exit 1) and named the
changed gate. The two steps are a chain of proofs, not one proof from the RTL to the placed
netlist.

The crossing check cannot run on a netlist alone, so it was run on an unplaced DEF of the
synthesized netlist. It failed the reset entry in the functional and BIST modes: the test-mode
bypass in ``reset_sync`` is synthesized as gates with a consensus term, so a path from the raw
``rst_n`` pin to every flop's reset remains while ``test_mode`` is 0. With the bypass as one
``sg13g2_mux2_1`` cell, tried on a copy of ``reset_sync``, all 14 crossing items passed, and
``reset_sync`` now instantiates that cell. The check passes all 14 items on the netlist of the
current RTL too. It was run on an unplaced DEF with the pad LEF added to the kit's views,
because the sign-off configuration does not list that LEF yet.

Constraint fixes
----------------

The first run matched none of the sample link's and BIST's crossing constraints, since the
instance names in the core differ from the unit names, and bounded ``test_mode`` to TDO with
TDO's output delay on top. The first placement then showed ``scan_en``, timed against clk,
reaching the smp_clk and tck flops' scan enables as false crossings. A later placement with the
chains stitched showed the same for ``scan_out``, whose chain 0 ends on an smp_clk flop, and for
a chain link into the sample link. Both switch only in shift, so the flow now bounds them to the
shift budget, and sign-off times them in the shift mode as before.

================================ =============== ===============
Figure                           Before          After
================================ =============== ===============
clk, synthesis estimate          -1.25 ns        met
smp_clk, synthesis estimate      -1.46 ns        met
tck, synthesis estimate          -36.75 ns       -0.85 ns
smp_clk, placement               -7.298 ns       -1.185 ns, then
                                                 bounded, not rerun
scan_out, placement              -10.735 ns      not rerun
================================ =============== ===============

Not checked
-----------

Hold is not timed in synthesis. The per-unit runs of the RTL taken alone have the chip's pad
loads on their ports and are not timed meaningfully, so only their counts were used. The
equivalence check compares the functional mode only: every scan enable is tied low in its copy
of the netlist, so the scan enable tree, the chains and the lockup latches are left to the scan
shift simulation. A netlist proves equal only to the RTL it was synthesized from, so the check
is run on a placement whose netlist matches the current RTL.
