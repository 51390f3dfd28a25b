Courser-CSD interface
=====================

Courser-CSD takes dechirp-ready samples of twelve channels on a 20-bit source-synchronous bus and
sends 64-bit records on a 16-bit report bus. This page specifies everything that can be seen at
the pins, at the level needed to write a testbench or a host driver. The reference model in
``model/`` follows it bit for bit.

Pins
----

============== ===== ====== ========== ==================================================
Pin            Dir   Width  Clock      Function
============== ===== ====== ========== ==================================================
clk            in    1      --         Core clock, 118 MHz (8.474 ns)
rst_n          in    1      async      Core reset, active low
smp_clk        in    1      --         Sample bus clock, 40 MHz, asynchronous to clk
smp_rst_n      in    1      async      Sample link reset, active low
smp_data       in    16     smp_clk    Sample or packet word
smp_tag        in    4      smp_clk    Word tag
rpt_clk        out   1      --         Report clock, clk divided by 2
rpt_valid      out   1      rpt_clk    High during each beat of a record
rpt_data       out   16     rpt_clk    Record beat
tck            in    1      --         JTAG clock, 10 MHz
tms            in    1      tck        JTAG mode select
tdi            in    1      tck        JTAG data in
tdo            out   1      tck        JTAG data out, driven only in Shift-IR and Shift-DR
trst_n         in    1      async      JTAG reset, active low
test_mode      in    1      static     0 in functional and BIST use, 1 for scan test
scan_en        in    1      tck/clk    Scan shift enable
scan_in        in    8      clk        Scan chain inputs
scan_out       out   8      clk        Scan chain outputs, low whenever scan_en is low
============== ===== ====== ========== ==================================================

The remaining 20 pads are supplies (see the plan).

Sample bus
----------

A word is captured on every rising edge of ``smp_clk``. The bus must meet the setup and hold
times given by the sample-bus budget (data valid from 2 ns to 11 ns after the rising edge of
``smp_clk`` at the pin, seen from the transmitter). Every word carries a tag:

========= ================================================================
smp_tag   Meaning of smp_data
========= ================================================================
0 to 11   One complex sample of channel ``smp_tag``: I in bits 15:8,
          Q in bits 7:0, each a signed two's-complement byte
12        Packet header: opcode in bits 15:12, argument in bits 11:0
13        Packet payload word
14        Packet end word: the check value
15        Idle; the word is ignored
========= ================================================================

Samples of different channels may be interleaved in any order, and samples may be placed between
the words of a packet. Feed each channel at 125 kS/s. Up to the sustained rate that the workload
test measures (figure ``sample_rate_ksps``) no hop is lost. A channel fed faster, up to a word
every bus cycle, loses hops by the rule under Restarts and lost hops. A channel's samples are numbered
from 0 after each core reset and each link reset. Samples 2h and 2h+1 form pair h, and h is the
hop count of that pair.

Configuration packets
---------------------

A packet is a header word, zero or more payload words, and an end word. The end word carries the
exclusive OR of the header and all payload words (16 bits). The opcodes are:

====== =============== ============= ============== ======================================
Opcode Name            Argument      Payload words  Effect
====== =============== ============= ============== ======================================
1      Register write  bits 7:0 addr 1: value       Writes the register, if writable
2      Table write     bits 8:0 addr 2: high, low   Writes table word ``addr`` (32 bits)
3      Readback        bits 7:0 addr 0              Queues a readback record of the register
====== =============== ============= ============== ======================================

In a register write and a readback, argument bits 11:8 must be zero. A packet is malformed when
any of the following holds. A malformed packet has no effect at all, and increments
``MALFORMED``.

* A payload or end word arrives while no packet is open. It is counted once, and ignored.
* A header arrives while a packet is open. The open packet is counted and dropped, and the new
  header opens a packet.
* The opcode is not 1, 2 or 3, or the argument has nonzero bits that the opcode does not use.
* The payload count differs from the table above (checked on the end word, or as soon as the
  payload exceeds it).
* The end word differs from the check value.

A packet that is found malformed before its end word stays open until its end word or the next
header, so it is counted once.

A table write while ``CONTROL.RUN`` is 1, or while the engine still finishes the passes that
were waiting when ``RUN`` was cleared (``STATUS`` bit 0), is well formed but discarded, and
increments ``TABLE_DISCARDS``. A pass therefore never sees the table change under it. A table
write that reaches the table's port while a BIST run holds it (``STATUS`` bit 1) is discarded and
counted as well, and no write is made to the table during a run. ``TABLE_DISCARDS`` therefore
counts exactly the well-formed table writes that do not take effect. Wait for ``STATUS`` bits 0 and
1 to read 0 before a table load. Table writes take effect in the order of their end words.

The core takes at most one bus word per clk cycle. A table write whose end word it takes in cycle
E is handled by the first of these rules that applies:

1. ``RUN`` is 1 or the engine is busy in cycle E. The write is discarded and counted at the end of
   cycle E.
2. A BIST run holds the table's port in cycle E + 1. The write is discarded and counted at the end
   of cycle E + 1.
3. The write takes effect in cycle E + 1.

Let R be the first clk cycle of a BIST run in which ``STATUS`` bit 1 is 1, and F the first cycle
after it in which the bit is 0 again. Rule 2 then applies to the end words taken in cycles R - 1 to
F - 2. A write whose end word is taken in cycle R - 2 or earlier, or in cycle F - 1 or later, takes
effect unless rule 1 applies. The start of the run clears ``RUN`` at the end of cycle R. When
``RUN`` was 1, or a pass or a waiting hop was in cycle R, ``STATUS`` bit 0 is 1 in cycle R + 1 as
well, so the writes with end words up to cycle R + 1 fall under rule 1 and each is counted at the
end of its cycle E.

At the pins, the cycle in which the core takes a word is known only to within the sample link's
synchronizer, and the start of a run only to within the BIST_CTRL synchronizer, so a test at the
pins cannot aim an end word at one of these cycles. It can hold the chip to the rules' outcome:
every well-formed table write either takes effect or is counted in ``TABLE_DISCARDS``, never both
and never neither, with one exception under Resets. Inside the core, ``do_table_write`` in the
configuration unit, ``bist_active`` in the BIST controller and ``write_go`` in the table mark
cycle E, the cycles R to F - 1 and a write that takes effect.

Writes to a read-only or unmapped address, and readbacks of an unmapped address, are well formed.
A write there does nothing. A readback there returns 0.

Registers
---------

Registers are 16 bits wide. Counters count up to 65,535 and then hold. Every register returns to
its reset value on ``rst_n``. No other reset changes a register.

======== ================= ====== ======== =========================================================
Address  Name              Access Reset    Function
======== ================= ====== ======== =========================================================
0x00     ID                RO     0xC5D0   Part number
0x01     CONTROL           RW     0x0000   Bit 0 RUN: the bin-update engine runs. Other bits read 0
0x02     DECAY             RW     0x0000   Bits 14:0: g, the window's end weight r^256, as g/32768.
                                           Bit 15 reads 0
0x10-1B  THRESHOLD[c]      RW     0xFFFF   Detection threshold of channel c (0x10 + c)
0x20     STATUS            RO     --       Bit 0 the engine is busy (RUN, or passes still to finish),
                                           bit 1 a BIST is running, bit 2 the report queue is full
0x21     LOST_HOPS         RO     0        Hops lost by every channel
0x22     RESTARTS          RO     0        Restart records issued
0x23     MALFORMED         RO     0        Malformed packets
0x24     TABLE_DISCARDS    RO     0        Table writes discarded while running or refused by a
                                           BIST run (see Configuration packets)
0x25     RECORD_DROPS      RO     0        Records dropped because their source or the queue was full
0x26     DETECTIONS        RO     0        Detection records issued
======== ================= ====== ======== =========================================================

The table
---------

The table holds 512 words of 32 bits, each a complex number with the real part in bits 31:16 and
the imaginary part in bits 15:0, both signed. The host must load it after every BIST run, since it
is not initialized by reset.

* Words 0 to 63 hold the damped twiddles T[m] = r exp(j 2 pi m / 256), scaled by 2^14. The
  twiddle of bin k is j^q T[k mod 64], where q is k div 64 and each factor j is applied exactly, as
  (a + jb) j = -b + ja. The value -32768 must not be used.
* Words 256 to 511 hold the chirp table C[p] = exp(j 2 pi p / 256), scaled by 2^14.
* Words 64 to 255 are not used.

Signal processing
-----------------

All arithmetic is on signed integers. ``rnd14(v)`` is ``(v + 2^13) >> 14`` and ``rnd15(v)`` is
``(v + 2^14) >> 15``, where ``>>`` is an arithmetic shift (rounding halves up).
``sat(v, n)`` limits v to the range of an n-bit signed number.

Chirp and dechirp
~~~~~~~~~~~~~~~~~

Each channel has a frequency count f and a phase count p, both 8 bits, set to 0 by a core or link
reset. Sample n of channel c, x = (xi, xq), is dechirped with the chirp word C[p] = (cr, ci):

* yi = sat(rnd14(xi cr + xq ci), 8)
* yq = sat(rnd14(xq cr - xi ci), 8)

and then p = (p + f) mod 256 and f = (f + 1) mod 256. The phase count of sample n is therefore
n(n-1)/2 mod 256. A chirp that starts at sample s, x(n) = A exp(j 2 pi P(n - s) / 256) with
P(m) = m(m-1)/2, dechirps to a tone at bin (-s) mod 256.

Delay line and pass setup
~~~~~~~~~~~~~~~~~~~~~~~~~

The last 128 pairs of each channel are kept. When pair h of channel c completes (its odd sample is
dechirped) while the engine runs, the oldest pair, h - 128, is read back, and the new-minus-oldest
terms are formed:

* d1 = y(2h) - G(y(2h - 256))
* d0 = y(2h + 1) - G(y(2h - 255))

where ``G(v) = rnd15(g v)`` for each of I and Q, and g is ``DECAY``. The oldest pair counts as zero
while fewer than 128 pairs have been written since the channel's last restart, because every
restart clears that count. The pair is then written over the oldest, and a hop (c, h, d1, d0) is
ready. While ``RUN`` is 0 the hop count and the chirp counts still advance, and nothing else
happens.

A pair is used only when both of its samples arrive while the engine runs, with no restart of all
channels between them. An even sample that is held when ``RUN`` is set is dropped, because it may
have been dechirped while the table was being loaded or held BIST patterns. Its pair advances the
hop count, forms no hop and does not count toward the fill. A lost-hop restart keeps the held even
sample. A sample's chirp read sees every table write whose end word came before the sample on the
bus, and since the table takes writes only while the engine is stopped, every pair that the engine
uses was dechirped with the table that its passes run on.

Bin update
~~~~~~~~~~

A pass takes a ready hop and updates the channel's 256 bins. For bin k with twiddle W (a complex
pair of 17-bit values, see the table) and state X:

* Y = rnd14(W X) + d1, each part kept exactly (19 bits)
* X' = sat(rnd14(W Y) + d0, 16), each part

where W X is the exact complex product. The first pass after a restart uses X = 0 for every bin.

Detection
~~~~~~~~~

For each pass, the squared magnitude of every new bin is m(k) = Re(X')^2 + Im(X')^2 (32 bits
unsigned). Bin k is a candidate when all of these hold, with bin indices taken mod 256:

* m(k) >> 15 > THRESHOLD[c]
* m(k) > m(k-1)
* m(k) >= m(k+1)

Note that the reset threshold 0xFFFF still lets through a bin that is saturated in both parts
(m(k) >> 15 = 65,536), which only a full-scale input can give.

The pass's peak is the candidate with the largest m(k), and the lowest k among equals. A pass with
no candidate has no peak.

Each channel has a tracker that starts in ``ARMED``:

========= =========================================================================================
State     On each pass of the channel
========= =========================================================================================
ARMED     If the pass has a peak: the peak becomes the best peak, the span count becomes 1, and the
          tracker moves to TRACK.
TRACK     The span count increments. A peak with m(k) greater than the best peak's replaces it.
          When the span count reaches 128 (counting the first pass), a detection record of the best
          peak is issued, and the tracker moves to HOLDOFF with a quiet count of 0.
HOLDOFF   A pass with a peak sets the quiet count to 0, a pass without one increments it. When it
          reaches 32 the tracker moves to ARMED.
========= =========================================================================================

A restart of the channel sets its tracker to ARMED and discards the best peak, so one preamble
gives one record, and a preamble can be reported again only after 32 quiet hops.

Refinement
~~~~~~~~~~

For a peak at bin k, with a = isqrt(m(k)) and b = isqrt(max(m(k-1), m(k+1))), where isqrt is the
integer square root rounded down:

* dir = 1 if m(k+1) > m(k-1), else 0
* frac = floor(256 b / (a + b)), from 0 to 128

The peak lies at bin k + frac/256 when dir is 1, and at k - frac/256 when dir is 0. The arrival of
the chirp, in samples of the channel's time base, is congruent to -(k +/- frac/256) mod 256.

This ratio of linear magnitudes would give the true offset exactly for a tone in a rectangular
window. The damped window (end weight 0.367) raises the neighbours, which pulls the estimate
toward the half bin. A tone exactly on bin k gives frac = 34 (0.136 bin) toward the larger
neighbour, a tone 0.1 bin off reads as 0.17, and at offsets from 0.25 to 0.75 bin the error is
below 0.03 bin. The arrival is therefore known to within 0.14 sample at high SNR.

Restarts and lost hops
----------------------

Only one hop per channel can wait for its pass. A pair that completes while the channel's previous
hop still waits is lost: a lost-hop record is issued, ``LOST_HOPS`` increments, the waiting hop is
discarded, and the channel restarts. A restart empties the channel's window: the first pass of the
new window starts from zero bins, its oldest pairs count as zero until 128 new pairs are written,
and its tracker is set to ARMED. A lost-hop restart keeps the chirp counts, the pair parity and the
hop count, so the time base runs on, and the hop count also counts lost pairs.

The new window holds the pairs that complete after the restart. After a lost hop these are the
pairs that follow the lost one. After a restart of all channels they are the pairs whose odd
sample arrives after the end word of the write that set ``RUN``, or after the link left reset.

The rule for a lost hop holds for any sample clock up to 47.2 MHz, two fifths of the core clock.
The lost pair's hop is refused four clk cycles after that pair leaves the pass setup, and a later
pair of the channel that leaves the pass setup in that cycle or after it is the first of the new
window. Up to that sample clock, two pairs of one channel leave the pass setup at least four clk
cycles apart, since their odd samples are at least two bus words apart.

A pass of the channel that started before the restart still completes, and its peak reaches the
tracker before the restart sets it to ARMED. Only a link reset or a BIST run aborts a pass.
Likewise, hops that are ready when ``RUN`` is cleared are still passed, even when ``RUN`` is set
again before their passes start. A hop that waits for its pass when its channel restarts for any
cause but its own lost hop belongs to the old window: it is passed on the old bins, and its peak
reaches the tracker before the restart does, as if it had been passed before the restart.

======================= ======== =========== ==================================================
Event                   Channels Cause field Also
======================= ======== =========== ==================================================
rst_n released          all      0           Everything in the core is reset
Lost hop                one      1           A lost-hop record comes first
Link reset (smp_rst_n)  all      2           Hop counts, chirp counts and parity are cleared,
                                             the pass in progress is aborted, the open packet
                                             is dropped (and counted malformed)
RUN set from 0 to 1     all      3           Time base runs on
======================= ======== =========== ==================================================

Each restart issues one restart record and increments ``RESTARTS``. A restart of all channels
issues one record with channel field 15.

Records
-------

Every record is 64 bits. Bits 63:62 give its type.

================ ======== ======= ===============================================================
Record           Bits     Field   Meaning
================ ======== ======= ===============================================================
Detection (0)    61:58    chan    Channel
                 57:38    hop     Hop count of the pass with the best peak (20 bits, wraps)
                 37:30    bin     k
                 29       dir     Direction of the offset
                 28:21    frac    Offset in 1/256 bin
                 20:0     mag     m(k) >> 11
Restart (1)      61:58    chan    Channel, or 15 for all channels
                 57:38    hop     Hop count of the lost pair for cause 1, else 0
                 37:36    cause   See the restart table
                 35:16    --      0
                 15:0     count   RESTARTS after this restart
Readback (2)     61:56    --      0
                 55:48    addr    Register address
                 47:16    --      0
                 15:0     value   Register value
Lost hop (3)     61:58    chan    Channel
                 57:38    hop     Hop count of the lost pair
                 37:16    --      0
                 15:0     count   LOST_HOPS after this loss
================ ======== ======= ===============================================================

Records enter one queue of 256 entries. Besides its 256 entries, one record waits beside the
report bus while another is sent. Each of the four sources holds one record that waits for
the queue. When two or more wait, they are written in the order detection, lost hop, restart,
readback, one per clk cycle. A new record whose source still holds one is dropped, and so is a
record written while the queue is full. Both increment ``RECORD_DROPS``. The order of records of
one source is kept.

Report bus
----------

``rpt_clk`` runs at half the core clock. It is low while ``rst_n`` is low and first rises on the
third rising edge of ``clk`` after ``rst_n`` rises, or the fourth when ``rst_n`` rises close to an
edge. A record leaves as four beats,
bits 63:48 first, then 47:32, 31:16 and 15:0. ``rpt_data`` and ``rpt_valid`` change on the falling
edge of ``rpt_clk`` and are sampled by the receiver on its rising edge. ``rpt_valid`` is high for
every beat of a record and low otherwise. Records may follow each other with no gap. The bus
delivers one beat per ``rpt_clk`` period, that is 4.4 million records a second, far above what the
detector issues.

Resets
------

Each reset may fall at any time and is released inside the design by a synchronizer of its own
clock, except ``trst_n``, which resets the TAP controller directly. ``rst_n`` resets the core at
once, except the registers that drive the table's enables and address, which it resets on the
first or second clk edge after it falls. The table's pins therefore change only on clk edges, and
no table word changes but the one whose write is in flight. ``smp_rst_n`` resets the sample side
of the link at once and reaches the core on the second clk edge after it falls, so a link reset
changes the core's registers only on clk edges.

========== ========================== =========================================================
Reset      Minimum low time           Effect
========== ========================== =========================================================
rst_n      4 clk periods (34 ns)      Resets the core, the registers and counters, the report
                                      queue and bus, the BIST engine, and both sides of the
                                      sample link. clk must run while it is low.
smp_rst_n  4 smp_clk periods (100 ns) Resets both sides of the sample link and restarts all
                                      channels (cause 2). smp_clk and clk must run.
trst_n     1 tck period (100 ns)      Resets the TAP to Test-Logic-Reset with IDCODE selected.
                                      The BIST engine, its results and the core are unaffected.
========== ========================== =========================================================

No port accepts a word while the logic behind it is in reset. A table write whose end word is
taken in the clk cycle before ``rst_n`` falls may or may not take effect, and it is not counted,
since ``rst_n`` clears ``TABLE_DISCARDS``. The table keeps its contents through ``rst_n``, so
load such a word again. After ``rst_n`` or ``smp_rst_n``
rises, the sample bus accepts words from the 4th rising edge of ``smp_clk``. Words before that
are dropped. The core needs no clearing time after reset: every channel starts with an empty
window, and no memory content is used before it is written. ``trst_n`` must be released with
``tms`` high, as the JTAG standard requires. The TAP then follows ``tms`` from the first rising
edge of ``tck``.

The restart records that follow ``rst_n`` and ``smp_rst_n`` depend on the order in which they are
released. The core side of the sample link is held in reset by either of them, and after
``rst_n`` alone it is released on the same clk edge as the core, so it issues no cause-2 record.
When ``smp_rst_n`` is still low after the core is released, the link stays closed, and its
release restarts every channel once more. Both resets count as together when they are low at the
same time. The table lists the restart records in order. Each is a restart of all channels
(channel field 15, hop 0), and n is ``RESTARTS`` before the reset.

===================================================================== =======================
Resets                                                                Records (cause, count)
===================================================================== =======================
``rst_n`` alone                                                       (0, 1)
``smp_rst_n`` alone                                                   (2, n + 1)
Both, ``smp_rst_n`` released at least one clk period before ``rst_n`` (0, 1)
Both, ``rst_n`` released at least one clk period before ``smp_rst_n`` (0, 1), then (2, 2)
Both, released less than one clk period apart                         Either of the two above
===================================================================== =======================

``rst_n`` clears ``RUN``, so no cause-3 record follows it. A link reset leaves ``RUN`` as it was
and issues no cause-3 record. The cause-0 record is dropped when a BIST run starts at the release
of ``rst_n`` (see BIST).

While ``test_mode`` is 1, hold ``rst_n``, ``smp_rst_n`` and ``trst_n`` high through scan shift and
capture. In test mode ``rst_n`` and ``smp_rst_n`` reach the flops straight from their pins, and
``trst_n`` always resets the TAP's flops directly. Those flops are on the scan chains, so with
``trst_n`` low they hold their reset values and the chain that holds them no longer shifts.

JTAG TAP
--------

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures 0b0001.

=========== ====== ================= ============================================================
Instruction Code   Data register     Content
=========== ====== ================= ============================================================
IDCODE      0x1    32 bits           0x1C5D0001, selected after reset
BIST_CTRL   0x8    1 bit             The BIST request (see BIST), which it also captures
BIST_STATUS 0x9    12 bits           Bit 0 done, bits 11:1 the fail bits of the SRAMs
BYPASS      0xF    1 bit             Captures 0
other       --     1 bit (bypass)    Captures 0
=========== ====== ================= ============================================================

Data shift least significant bit first. ``tdo`` changes on the falling edge of ``tck`` and is
enabled only in Shift-IR and Shift-DR, and never while ``test_mode`` is high.

BIST
----

A BIST run starts when the BIST_CTRL bit, synchronized to clk, rises. It stops the engine (as if
``RUN`` were 0, and ``CONTROL.RUN`` is cleared), drops sample words and empties the report queue.
A dropped word is not numbered.
The pass in progress and the hops that wait for their pass are dropped as well, because the strips
and the table are then under test. Records that wait for the queue at the start are dropped with
it and are not counted in ``RECORD_DROPS``, while a record already on the report bus is finished.
Records issued during the run wait for the queue until the run ends. It runs March C- on the SRAMs
in four groups, one after another:

===== ================================ ==================== =============
Group SRAMs (fail bit)                 Ports                Cycles
===== ================================ ==================== =============
1     strips S0, S1, S2 (1, 2, 3)      port A, then port B  10,240
2     strips S3, S4, S5 (4, 5, 6)      port A, then port B  10,240
3     table (7), delay lines 0 to 2    the single port      5,120
      (8, 9, 10)
4     report queue (11)                the single port      2,560
===== ================================ ==================== =============

A fail bit is set at the first compare that fails. The next BIST start and ``rst_n`` clear the
done bit and every fail bit. The done bit rises 40 clk cycles after the last compare, after every fail bit is final,
and is the only BIST signal synchronized into tck. Read BIST_STATUS after done is 1. After a BIST
run the SRAMs hold test patterns, so load the table again and set ``RUN``. The whole run takes
28,160 cycles plus the start and done synchronization, under the 50,000 that the specification
allows (figure ``bist_cycles``).

The BIST_CTRL bit holds the request. Update-DR with 1 sets it, and a run starts when the bit,
synchronized to clk, rises while no run is in progress. The TAP clears the bit within three
``tck`` periods after done rises, which reading BIST_STATUS gives. Until then the bit reads 1, and
a release of ``rst_n`` starts another run.
Other writes and resets act on the request as follows:

* Update-DR with 0 clears the request. A run already started goes on to done.
* ``trst_n`` clears the request, and a run already started goes on to done.
* Test-Logic-Reset reached through ``tms`` leaves the request as it is.
* A 1 written while a run is in progress starts no second run and is cleared at that run's done.

``rst_n`` aborts a run in progress. Its request is still set, so a new run starts at the release
of ``rst_n``, and so does a request that is set while ``rst_n`` is low. Such a run starts a few
clk cycles after the core leaves reset and empties the report queue, which drops the cause-0
record (``RESTARTS`` still counts it). A host that boots inside the run sees the following:

* Register writes and readbacks are served. The first readback record waits in its source for
  the end of the run, and every later readback record is dropped and counted in
  ``RECORD_DROPS``, since its source still holds one (see Records).
* Table writes do not reach the table, because the BIST holds its port. Each of them is discarded
  and counted in ``TABLE_DISCARDS``, which the release of ``rst_n`` left at 0.
* A write of ``RUN`` from 0 to 1 takes effect, and its cause-3 record waits for the end of the
  run. The engine then runs on the table that the run left.

Read ``STATUS`` after every release of ``rst_n``, before the table load. Its readback record
arrives only after a run started by the release has ended, and then shows bit 1 set. Read
``TABLE_DISCARDS`` after the table load too, but send that readback only once the ``STATUS``
record has arrived, or it is dropped while the ``STATUS`` record waits. The count holds until
``rst_n``, so it is still exact then. If it is not 0, some of the load's writes did not take
effect, and you must load the table again once ``STATUS`` bits 0 and 1 read 0.

Scan test
---------

The tester's shift and capture sequence is in the Courser-CSD specification, section "Test". This
section says what scan test does to the chip's state and what you can rely on afterwards.

While ``scan_en`` is 1, every flip-flop takes the value of the one before it on its chain at each
clock edge, whatever ``test_mode`` is, and every port of every SRAM, functional and BIST, is held
disabled. Shift therefore neither reads nor writes an SRAM. The table, the bin strips, the delay
lines and the report queue keep their contents through any number of shift cycles, whatever the
clocks, ``scan_in`` and the other pins do in that time.

Nothing else is kept. Samples and packets that arrive while ``test_mode`` is 1 are lost, and so
are the records that wait for the queue, that sit in it or that are on the report bus. A BIST run
in progress is abandoned, and its status with it. While ``scan_en`` is 1 the report bus and
``scan_out`` carry chain data, and ``tdo`` is never driven in test mode.

A capture pulse (``scan_en`` at 0 in test mode) runs the logic from the shifted state with the
SRAMs enabled, so it can write any SRAM at any address. After a test with capture pulses, as after
a BIST run, load the table again.

Leave test mode as follows, so that no edge runs the logic from the shifted state:

1. With ``scan_en`` still 1, pull ``rst_n`` and ``trst_n`` low. In test mode the resets reach the
   flops at once, so every SRAM enable is off before ``scan_en`` falls.
2. Set ``scan_en`` to 0, and then ``test_mode`` to 0.
3. Release ``trst_n`` with ``tms`` high, and then ``rst_n``, with the clocks running and the
   minimum low times of the reset table kept.

The TAP must be reset as well, because the shift leaves the BIST_CTRL bit at a random value, and a
1 there would start a BIST run when ``rst_n`` is released. After these steps the chip is in this
state:

======================= =====================================================================
Part                    State after test mode
======================= =====================================================================
Table                   As loaded before test mode, if only shift came between. You need not
                        load it again.
Registers and counters  Reset values. Write ``CONTROL``, ``DECAY`` and ``THRESHOLD`` again.
Bin strips, delay lines Contents kept but never used, since every channel restarts with an
                        empty window, as after any ``rst_n``
Report queue            Empty. The first record is the restart record of cause 0.
Sample link             Accepts words from the 4th rising edge of ``smp_clk`` after ``rst_n``
                        rises
TAP                     Test-Logic-Reset with IDCODE selected, BIST_CTRL at 0
======================= =====================================================================

Where requests meet
-------------------

================================= =============================================================
Resource                          Outcome
================================= =============================================================
Table port                        BIST, then table writes, then chirp reads, then twiddle reads.
                                  A cycle taken from the twiddle reads leaves a gap in the pass.
                                  A table write refused by the BIST is discarded and counted
                                  (rule 2 of Configuration packets).
Report queue port                 A write wins over the framer's read, which waits a cycle.
Report queue entries              Fixed order of sources, one write per cycle (see Records).
Ready queue of the scheduler      Hops are passed in the order in which they became ready.
                                  At most one hop per channel; a second is lost.
Sample FIFO full                  Cannot happen: the core reads one word each clk cycle.
Sample FIFO empty                 No word that cycle.
Delay line port                   A pair's read and write use two cycles of their own. Pairs of
                                  different channels are served in arrival order.
Bin strips                        Port A reads and port B writes of one pass never meet on one
                                  address, since a bin is written 8 cycles after its read and a
                                  channel's next pass starts at least 64 cycles later.
Register write and readback       Served in packet order, so a readback after a write returns
                                  the new value.
Table write and readback          A readback of ``TABLE_DISCARDS`` whose packet follows a table
                                  write counts that write if it was discarded. The count is
                                  final at the end of cycle E + 1 (see Configuration packets),
                                  and the readback's end word comes at least two words after the
                                  write's, so the core takes it in cycle E + 2 or later.
Sample and a write of RUN         A sample that arrives before the header of a CONTROL write that
                                  changes ``RUN`` is taken with the old value, and one after its
                                  end word with the new value. A sample placed between the words
                                  of that packet may be taken with either.
Register write and a pass         A pass compares with one value of ``THRESHOLD[c]``, and each
                                  pair's setup uses one value of ``DECAY``. A pass or setup that
                                  overlaps the write may use the old or the new value.
================================= =============================================================

Release differences
-------------------

This page specifies release 1.4. Releases 1.2 and 1.3 behave alike (release 1.3 is a new layout
of release 1.2's function, and its spare cells are seen at no pin or register) and differ from
1.4 in three behaviours:

* ``rst_n`` cleared the registers at the table's enables and address at once, and ``smp_rst_n``
  reached the core at once. A reset that fell close to a clk edge could then write a table word
  at another address, load part of a register write, or count a dropped packet in ``MALFORMED``
  twice or not at all.
* The core side of the link entered reset as ``smp_rst_n`` fell. From 1.4 on it does so on the
  second clk edge after, so up to two more words that the FIFO holds are taken.
* ``STATUS`` bit 0 read 0 during a BIST run or a link reset even with ``RUN`` set, and ``RUN`` did
  not by itself hold it at 1 in cycle R + 1 of a run (Configuration packets).

Release 1.1 differs from 1.2 in one more behaviour. A table write that
a BIST run refused at the table's port (rule 2 of Configuration packets) was lost and not counted
in ``TABLE_DISCARDS``, so that release counted only the writes discarded while the engine was busy.
