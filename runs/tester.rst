Tester sequences
================

The tester gets two generated files in ``tester/``, the TAP sequence and a chain flush. Their
format is in the integration notes, section "Tester files". Both were replayed on the routed
netlist of the current layout (``build/flow/final/courser_chip.v``, SHA-256 prefix
b62fcf290a4e) with the kit's cell models without timing and the project's SRAM and pad models.
The placed netlist passes both replays as well.

Results
-------

================= ====== ================ ============= ========= =========
Run               Cycles Compared bits    Wrong bits    Result    Wall time
================= ====== ================ ============= ========= =========
tap-replay        2,783  147 tdo          0             PASS      5.4 s
scan-replay       2,360  9,444 scan_out   0             PASS      2.0 s
tap-replay-fails  2,783  147 tdo          1 in each run two FAILs 11.7 s
scan-replay-fails 2,360  9,444 scan_out   590, then 1   two FAILs 2.8 s
================= ====== ================ ============= ========= =========

These are the runs on the routed netlist of the layout signed off at 6965aa8. On the layout built
from commit 5c6e384, whose RTL changes add 25 flops, the regenerated flush has 2,366 cycles and
9,467 compared bits. ``make tap-replay`` and ``make scan-replay`` passed there inside ``make
signoff`` (0 bits wrong), and ``make scan-replay-fails`` failed both copies as it should: 592
wrong bits on chain 2 with ``trst_n`` low, then 1 for the flipped bit. In the release run of 4c5849d, whose
netlist has the same flops and chains, both replays passed again inside ``make signoff``: 147 of
147 ``tdo`` bits and 9,467 of 9,467 ``scan_out`` bits, none wrong. The failing copies were not
run again there.

The times are those of one run each on two cores, from an empty ``build/tester`` and including
the simulator's compile. ``make tap-replay`` ends with::

    tap_replay: cycle 2739, bist_status, 0 of 130 bits wrong so far
    TAP REPLAY PASS: 2783 cycles, 147 tdo bits compared, none wrong

The BIST wait of the sequence is 30,000 ``clk`` cycles, as the plan gives. Two one-off runs with
copies of the sequence, not kept as targets, show its margin. With a wait of 28,100 cycles the
status read still found done at 1, and with 27,000 it found done at 0 and failed. The committed
wait therefore leaves at least 1,900 cycles, about 6%.

The checks failing
------------------

``make tap-replay-fails`` flips the expected ``tdo`` of the first compared cycle of the IDCODE
read after the ``tms`` reset. The file check then reports the copy as stale and the replay fails
on that cycle alone. A second run replays the good file with a fault planted in the table SRAM
model (``+bist_fault=6``), which sets fail bit 7 of BIST_STATUS::

    tap_replay: MISMATCH cycle 85, idcode_after_tms: tdo 1, expected 0
    tap_replay: MISMATCH cycle 2749, bist_status: tdo 1, expected 0

``make scan-replay-fails`` replays the flush with ``trst_n`` held low. The TAP's 49 flops on
chain 2 then stay in reset, and chain 2 alone fails, with 590 of its 1,180 compared bits wrong.
A copy with one flipped expected bit fails on that bit alone::

    scan_replay: chain 2: 590 bits wrong
    scan_replay: MISMATCH cycle 1500, chain 0: scan_out 0, expected 1

Before the flush was written, the shift and capture simulations already held ``rst_n``,
``smp_rst_n`` and ``trst_n`` at 1, by the initial values of their pin declarations, and never
drove them. They are now nets tied to 1 and both runs print the levels. ``make scan-final`` and
``make scan-capture`` passed again afterwards (900 patterns, no mismatch).

Not covered
-----------

* The cell models run without timing, so the replays show the order of the sequences and the
  logic, not the strobe margins. Those rest on the sign-off timing of the shift and bist modes.
* The TAP sequence reads BIST_STATUS once after a fixed wait and does not poll done. A part whose
  ``clk`` runs more than about 6% slow fails the read.
* The flush is a chain-integrity test only. The random capture patterns of ``make scan-capture``
  carry no fault-coverage figure and are not handed to the tester.
