Functional ECO of release 1.2
=============================

Release 1.2 counts the table writes that a BIST run refuses, as an ECO on release 1.1's routed
database. The plan, with the cut and its estimate, is in the specification (Courser-CSD
specification, section Functional ECO). This record gives the runs that decided it: the
discard case on release 1.1, the first ECO layout, the reset recovery that it broke, two trials
that failed the equivalence, and the layout that passed.

Discard case on release 1.1
---------------------------

The patched testbench places table writes in the first and last cycles in which the BIST holds
the table's port, at both ends of runs started through the TAP and by the release of ``rst_n``,
and reads ``TABLE_DISCARDS`` back. Built with release 1.1's RTL, the ``bist`` run and both
``bist_fault`` runs failed on the count (``discard run 1.1``)::

      49861.1 ns BIST holds the table from clk edge 5952 to 34155
      end write meets the port at edge 34155
    ERROR:  294349.9 ns register 0x24 reads 0x0000, expected 0x0001 (mask 0xffff)
     807285.4 ns BIST holds the table from clk edge 95271 to 123474
      end write meets the port at edge 123473
    ERROR: 1049315.5 ns register 0x24 reads 0x0000, expected 0x0142 (mask 0xffff)
    1340761.1 ns test bist: 85 checks, 2 errors, 158220 clk cycles
    BENCH FAIL

The two ``bist_fault`` runs failed the same way, expecting 1 and 3. That run used the discard
case before two later edits of the bench: the way it reads the clock period, and the burst case
with the shorter waits. The discard checks were the same. On the patched RTL every run passed,
with lines and branches at 99.7% and 99.0% as in release 1.1, and the fault case that takes the
new term out of the status gate's enable made the ``bist`` run and both ``bist_fault`` runs fail
on the count.

The ECO level's mutant draw on the patched copy caught 25 of 30 over all modules and 17 of 20 in
control logic. Its survivors are release 1.1's, renumbered by the patched lines, so no new
survivor needed a test, and the first bar stays open as for release 1.1.

First ECO layout
----------------

The cut script compared all 31,341 register, gate, macro and pad inputs of release 1.1's netlist
and the patched one, and found 17 that changed: the D inputs of ``table_discards[15:0]`` and the
status gate's enable. The first layout (``ECO run 0fc4daa``) copied the whole cone of 138 gates
from the patched netlist, removed the 47 gates left without a load, and legalized the new cells
among the locked start cells, one of them 197 um from where the patch had put it. The router
routed 249 touched nets again and left no violation, and no endpoint through the change fell below
the hold or setup margin of the repair stage.

The sign-off's frozen check failed once, only because its exceptions named the fill cells, which
the check does not count as start cells. Without that pattern it passed, with 138 cells added,
47 removed, none moved or resized and 393 nets routed again, and the equivalence with the patched
netlist passed.

Reset recovery
--------------

A run of the sign-off's layout and timing checks on that layout (``ECO trial 5f8e4e7``) failed on
recovery at the slow corner in the functional and BIST modes::

    FAIL  slack        76 of 78 items passed, 533 s
            fail recovery/func/slow_1p08V_125C: -0.1304 ns (at least 0),
            u_core.u_core_reset.u_sync.u_stage1/Q to u_core.u_bist.bist_sel[0]$_DFF_PN0_/RESET_B;
            4 of 1399 endpoints miss, by 0.2734 ns in all

Release 1.1 had +0.879 ns on that path. The status gate's enable contains ``!rst_n``, which the
patched netlist takes from the core reset's test-mode multiplexer. The copied cone held a copy of
that multiplexer, placed among the other new cells, so its input put a long new wire on the
synchronizer's output, which drives the real multiplexer and through it every reset pin.

Two fixes were tried before the one that stands. Taking each new input from the nearest branch of
its net's buffer tree gave nine loads to two tree buffers, against the fanout limit of eight, and
was dropped. Reusing every gate of release 1.1's netlist that equals a gate of the cone, by master
and inputs, passed setup, hold and the electrical checks, but the equivalence then failed::

    FAIL  equiv        5 of 6 items passed, 150 s
            fail registers: 32 of 9461 registers' next states differ from the synthesised
            netlist: u_core.u_cfg.malformed[0], ... and 27 more

The 32 were ``malformed[15:0]`` and ``table_discards[15:0]``. The patch applied to release 1.1's
synthesized netlist instead of the layout gave every compared input the patched function on
40,960 weighted random patterns, so the fault was in the layout. Two of the reused gates,
inverters on ``word_data[12]`` and ``payload_high[0]`` in the synthesized netlist, read other nets
in the layout, where the repairs had moved loads between equal inverters, and computed another
function there.

The cut script stops where it cannot patch. Given release 1.1's netlist as both netlists it ended
with "no boundary pin changed, so there is nothing to patch", and given a patched netlist with one
count register renamed it ended with "registers, macros or pads differ" and named both names.

Layout that passed
------------------

The cut script now reads the layout's own netlist and reuses a gate only where the layout holds
it and its output there equals the synthesized one on the same random patterns. It reuses 30 of
the cone's 138 gates, the reset multiplexer among them, and copies 108 (``ECO run 4baa07a``). The
new cells moved at most 22.7 um in legalization, the router routed 199 touched nets again with no
violation, and the repair stage found no endpoint of the change below its margins. The sign-off's
equivalence, frozen, electrical, parasitics and slack checks then passed (``ECO trial 4baa07a``)::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  frozen       7 of 7 items passed, 123 s
    PASS  electrical   37 of 37 items passed, 170 s
    PASS  slack        78 of 78 items passed, 172 s
    figures: period_ns=8.474 setup_slack_ns=0.12027 hold_slack_ns=0.019179

================================== ================== =================== ===================
Figure                             release 1.1        ECO run 0fc4daa     ECO run 4baa07a
================================== ================== =================== ===================
Cells added, copied                --                 138                 108
Gates reused from the layout       --                 0                   30
Cells removed                      --                 47                  47
Nets routed again (router)         --                 249                 199
Largest move in legalization (um)  --                 197.3               22.7
Recovery at ``bist_sel[0]`` (ns)   +0.879             -0.130              +0.754
Setup, worst of all modes (ns)     +0.120             +0.120              +0.120
Hold, worst of all modes (ns)      +0.019             --                  +0.019
Equivalence with patched netlist   --                 pass                pass
================================== ================== =================== ===================

The recovery path loses 0.125 ns against release 1.1, since the reused multiplexer's output now
also feeds two new gates. The worst setup and hold of every run are the scan input links of chain
3, which the ECO does not touch.

Own checks of the ECO layout
----------------------------

``make own-checks-eco`` ran on the layout of 4baa07a after its record run (``own checks
4baa07a``). Eleven of the twelve checks passed: floorplan (53.6% of the free core area before the
scan flops, 61.0% as placed), chains and shift (1,182 to 1,183 flops, 3 lockup latches, 0 bits
wrong), capture against release 1.1's routed netlist (900 patterns, no mismatch, and no captured
bit differed at the 32 allowed registers), four-state run (0 of 26,527 pin checks unknown), grid
current, clock arrivals (skew 0.317 ns, gated registers 0.207 ns, SRAM leads 0.369 to 0.462 ns),
gate enables in every mode and corner (worst setup +0.659 ns at the records gate, worst hold
+0.358 ns), pinout (85 of 85), the tester's TAP sequence (147 of 147 bits) and chain flush
(9,467 of 9,467), and the proof of the checksum survivor on the patched decoder.

The drop failed in its BIST workload. The gate-level run of the patched bench's ``bist`` test
ended in BENCH FAIL, because the table writes that it places 28,000 cycles ahead met the port 20
edges early::

    ERROR:  289291.5 ns table write 27 meets the port at edge 34119, planned 34139
     290261.1 ns BIST done seen 28260 clk cycles after the start
    ERROR:  294236.1 ns register 0x24 reads 0x0002, expected 0x0001 (mask 0xffff)

The kit's cell models set a timescale of 1ns/10ps, which carried over to the testbench's files, so
the clock's half period came out as 4.24 ns, not 4.237 ns. Release 1.1's bench only counted the
run's cycles in that dump (28,261 against 28,281 on the RTL). A line written ahead of the
testbench's files now gives them 1ns/1ps (7e89cf5). The BIST dump of the ECO's netlist then saw
the run take 28,280 cycles and passed (``bist dump 7e89cf5``: 85 checks, 0 errors). The functional and scan-shift workloads of the drop passed before the change: 0.390% and
0.416% in the functional workload, and 0.182% and 0.199% in scan shift at the typical corner.

Release 1.1 against the ECO
---------------------------

The table compares the record runs of the two levels (``record run 5f8e4e7`` and ``record run
4baa07a``). Slack is the worst of each mode and corner from the sign-off's timing reports; the
func, capture and bist modes gave the same figures. Drop and the ECO's own checks come from
``own checks 4baa07a`` and release 1.1's release run, and DRC and LVS from the release runs
(``release run 63ed0ca`` and ``release run 7e89cf5``).

========================================== ================ ================
Figure                                     Release 1.1      ECO (1.2)
========================================== ================ ================
Setup, func/capture/bist, slow (ns)        +0.1203          +0.1203
Setup, func/capture/bist, typical (ns)     +1.4168          +1.4168
Setup, func/capture/bist, fast (ns)        +1.3089          +1.3089
Setup, shift, slow (ns)                    +13.7601         +13.7601
Hold, func/capture/bist, slow (ns)         +0.3517          +0.3637
Hold, func/capture/bist, typical (ns)      +0.2057          +0.2056
Hold, func/capture/bist, fast (ns)         +0.0999          +0.0997
Hold, shift, fast (ns)                     +0.0192          +0.0192
Workload power, typical (mW)               65.853           65.857
Drop, functional workload, VDD and VSS     0.390%, 0.416%   0.390%, 0.416%
Cells added, removed, moved                --               108, 47, 0
Nets routed again (sign-off's count)       --               269
DRC markers, LVS                           0, 25 of 25      0, 25 of 25
========================================== ================ ================
