Courser-CSD units
=================

This page gives the ports of every RTL unit and the timing between them. All units run on ``clk``
and take ``rst_n``, the core reset after its synchronizer (asynchronous assertion), unless noted.
Control registers have an asynchronous reset. Datapath registers that are always qualified by a
valid bit may go without one. Vectors of several lanes or channels are flattened, lane or channel
0 in the lowest bits. ``LANES`` is 2 or 4; ``BPL`` (bins per lane) is 256 / LANES.

Clock and reset wrappers
------------------------

=================== ====================================================================================
Module              Ports
=================== ====================================================================================
sync_2ff            clk, rst_n, d, q. Two flops of sg13g2_dfrbpq_1, nothing between them
reset_sync          clk, rst_n_in (raw, asynchronous), test_mode, rst_n_out. Asserts at once, releases
                    after two clk edges, passes rst_n_in straight through while test_mode is 1
clock_gate          clk, enable, test_enable, gated_clk. One sg13g2_slgcp_1 (``u_cell``): gated_clk is clk
                    while the enable or test_enable, latched while clk is low, is 1
=================== ====================================================================================

Clock gates
-----------

Every unit that holds a gate takes ``scan_en`` and ties it to the test enable of each of its gates.
The collars get it from the units that hold them. The enables, duties and savings are given in
the plan (Courser-CSD specification, section Clock gating). The gates stand at these paths under
``u_core``, each named ``u_gate_<group>``:

============================================ ==========================================================
Gate                                         Registers below it
============================================ ==========================================================
u_chirp.u_gate_count                         frequency, phase, parity
u_chirp.u_gate_queue                         queue_data, queue_channel, queue_parity, queue_phase,
                                             sample_data, sample_channel, sample_parity
u_delay.u_gate_channel                       even_sample, even_kept, hops, fill
u_delay.u_gate_queue                         queue_channel, queue_hop, queue_pair, serve_*
u_sched.u_gate_stored                        stored_hop, stored_d1, stored_d0, stored_fresh
u_sched.u_gate_queue                         waiting, rank, fresh, waiting_count, lost_channel, lost_hop
u_sched.u_gate_bank                          bank_*
u_peak.u_gate_stream                         m_newest, m_middle, m_oldest, magnitude_t
u_peak.u_gate_best                           lane_have, lane_m, lane_left, lane_right, lane_t
u_peak.u_gate_pass_info                      input_channel, input_hop, magnitude_channel, magnitude_hop,
                                             magnitude_threshold
u_peak.u_gate_hold                           hold_first, hold_second
u_peak.u_gate_finish                         finish_*
u_peak.u_gate_tested                         test_candidate, test_m, test_left, test_right, test_k
u_peak.u_gate_pass                           pass_have, pass_m, pass_left, pass_right, pass_k
u_peak.u_gate_track                          track_*
u_peak.u_gate_record                         record_*, det_rec, refine_channel
u_peak.u_refine.u_gate_refine                every register of peak_refine
u_cfg.u_gate_control                         run, decay, threshold
u_cfg.u_gate_packet                          packet_*, payload_high, payload_low
u_cfg.u_gate_status                          the six counters, the pending restarts, lost_pending_*
u_cfg.u_gate_records                         rb_rec, lost_rec, restart_rec, table_wr_addr, table_wr_data
u_framer.u_gate_hold                         hold_record
u_framer.u_gate_queue                        write_pointer, read_pointer, occupancy, prefetch_record
u_framer.u_gate_shift                        shift_record
u_bist.u_gate_march                          sequencing, group, port, element, step, second,
                                             bist_active, bist_done, draining, drain_count
u_gate_read in each of the 11 collars        read_data of the collar
u_link.u_gate_entry (``smp_clk``)            entries
u_link.u_gate_word                           word_tag, word_data
============================================ ==========================================================

SRAM wrappers
-------------

Each wrapper holds one macro, ties its byte masks to all ones, ``A_DLY`` and ``B_DLY`` to 1 and the
BIST clocks to ``clk``, and gates every memory enable (functional and BIST) with ``!scan_en`` so
that scan shift draws no SRAM current.

================ ==========================================================================================
Module           Ports
================ ==========================================================================================
sram_sp_512x32   clk, scan_en, men, wen, ren, addr[8:0], din[31:0], dout[31:0], bist_en, bist_men, bist_wen,
                 bist_ren, bist_addr[8:0], bist_din[31:0]. Macro RM_IHPSG13_1P_512x32_c2_bm_bist
sram_sp_256x64   as above with addr[7:0], din[63:0], dout[63:0], bist_addr[7:0], bist_din[63:0].
                 Macro RM_IHPSG13_1P_256x64_c2_bm_bist
sram_2p_512x32   clk, scan_en, a_men, a_ren, a_addr[8:0], a_dout[31:0] (port A reads), b_men, b_wen,
                 b_addr[8:0], b_din[31:0] (port B writes), b_dout[31:0] (BIST only), bist_en, a_bist_men,
                 a_bist_wen, a_bist_ren, a_bist_addr[8:0], a_bist_din[31:0], b_bist_men, b_bist_wen,
                 b_bist_ren, b_bist_addr[8:0], b_bist_din[31:0]. Macro RM_IHPSG13_2P_512x32_c2_bm_bist
================ ==========================================================================================

SRAM instances
--------------

Every SRAM wrapper is instantiated by name, not in a generate loop, and holds its macro as
``u_macro``. The layout tells the macros apart by these paths, and the SRAM simulation models
in ``tb/models/`` find their own BIST index from them. With ``+bist_fault=N`` the model of index N
reads bit 0 of its last word inverted, so a BIST run must set fail bit N + 1. The masks
``+bist_fault_mask``, ``+bist_port_a_fault_mask`` and ``+bist_port_b_fault_mask`` (hex, bit N for
index N) plant such faults in several models at once. A port fault loses that port's writes to bit
0 of the last word, so that only the march through that port finds it.

===== ======== ================= ===================================== ===============
Index Fail bit Wrapper           Instance under courser_core           Wrapper module
===== ======== ================= ===================================== ===============
0-5   1-6      strips S0 to S5   u_bin_store.u_strip0 to u_strip5      sram_2p_512x32
6     7        table             u_table.u_sram                        sram_sp_512x32
7-9   8-10     delay lines 0-2   u_delay.u_line0 to u_line2            sram_sp_512x32
10    11       report queue      u_framer.u_queue                      sram_sp_256x64
===== ======== ================= ===================================== ===============

courser_chip holds courser_core as ``u_core``, so strip S0's macro is
``u_core.u_bin_store.u_strip0.u_macro``.

BIST bus
--------

``mbist_ctrl`` drives one registered bus to every collar:

================ ====== ================================================================================
Signal           Width  Meaning
================ ====== ================================================================================
bist_active      1      A BIST run is in progress (from the start to done)
bist_clear       1      One-cycle pulse at the start of a run: collars clear their fail bit
bist_sel         11     Selects the SRAMs of the current group (index as in courser_pkg)
bist_port        1      0 for port A, 1 for port B (two-port SRAMs only)
bist_men         1      Memory enable of this cycle's operation
bist_wen         1      Write
bist_ren         1      Read
bist_addr        9      Address (the queue uses bits 7:0)
bist_wbit        1      Data bit, written to every bit of the word
bist_cmp         1      Compare strobe, two cycles after the read it belongs to
bist_exp         1      Expected bit for that compare
================ ====== ================================================================================

``mbist_collar`` (parameters WIDTH, ADDR_BITS, TWO_PORT, INDEX) drives its wrapper's BIST pins from
the bus: ``bist_en`` follows ``bist_active``, and the strobes reach the port that ``bist_port``
names when ``bist_sel[INDEX]`` is 1. It registers the port's ``dout`` one cycle after each of its
own reads, and on ``bist_cmp`` sets a sticky ``fail`` if that register differs from ``bist_exp``
in any bit. Ports:
clk, rst_n, the bus, dout_a, dout_b, the wrapper's BIST pins, fail.

Units
-----

smp_link
  smp_clk, smp_rst_n (sample-side reset after its synchronizer), clk, rst_n (core-side link reset
  after its synchronizer), smp_data[15:0], smp_tag[3:0] (from the pads) -> word_valid,
  word_tag[3:0], word_data[15:0] (clk). Capture registers on smp_clk at the pads, idle words are
  not written, an 8-entry FIFO with Gray pointers through sync_2ff. The core side reads a word
  whenever one is present. The FIFO empties when either side is reset.

cfg_decoder
  word_valid, word_tag, word_data (tags 12 to 14 are used); link_hold (1 while the core side of the
  link is in reset: aborts and counts an open packet); bist_start (pulse, clears RUN);
  engine_running, bist_running, queue_full (for STATUS, and bist_running also for the discard
  count); lost_valid, lost_channel[3:0],
  lost_hop[19:0] (from the scheduler); det_valid (a detection record was issued); record_drop (from
  the framer) -> run, decay[14:0], threshold[12*16], table_wr_valid, table_wr_addr[8:0],
  table_wr_data[31:0], table_discard (pulse), restart_all (one-cycle pulse on RUN rising and on a
  fall of link_hold after the core reset has ended), lost_rec_valid + lost_rec[63:0],
  restart_rec_valid + restart_rec[63:0], rb_rec_valid + rb_rec[63:0]. It holds every register and
  counter, and forms the restart, lost-hop and readback records. A fall of link_hold in the cycle in
  which the core reset ends gives no restart, so rst_n alone issues cause 0 only. The restart record
  of cause 0 is issued in the first cycle after reset, and that of a lost hop one cycle after the
  lost-hop record.

  In release 1.2 ``TABLE_DISCARDS`` counts two events. A table write whose end word comes while
  ``run`` or ``engine_running`` is 1 is counted in the end word's cycle and never issued. Any other
  table write is issued on ``table_wr_valid`` in the next cycle, and when ``bist_running`` (which is
  ``bist_active``) is 1 in that cycle, the arbiter in table_mem refuses it and the counter takes it
  in the same cycle (``table_refused``). The status counters' gate opens on ``do_table_write``, in
  the end word's cycle, a cycle before the arbiter decides. ``table_refused`` is therefore a term
  of its own in ``status_enable``. The end words of two table writes are at least four words
  apart, so the two events never fall in one cycle and the counter takes at most one increment a
  cycle. The ``table_discard`` pulse still marks the first event only, and has no load.

chirp_gen
  Sample words (tags 0 to 11) with ``accept`` (0 while BIST runs or the link is held) -> a chirp
  table read request and the sample, channel and parity for dechirp. Holds f, p and parity per
  channel. ``link_hold`` clears them.

dechirp
  Sample and chirp word -> dechirped 8-bit I and Q, channel, parity, two cycles later.

table_mem
  The table SRAM, its port arbiter (BIST, table write, chirp read, twiddle read) and the read data
  register. Grants a twiddle read only when no other request takes the port.

delay_line
  y_valid, y_channel[3:0], y_parity, y_re[7:0], y_im[7:0] (from dechirp); run, decay[14:0];
  link_hold, restart_all (from cfg_decoder) and hop_lost (from hop_sched, with hop_channel naming
  the refused hop's channel); the BIST bus -> hop_valid, hop_channel[3:0], hop_count[19:0],
  hop_d1_re, hop_d1_im, hop_d0_re, hop_d0_im (9 bits each), fail[2:0]. The three delay-line SRAMs
  and the pass setup: per channel the waiting even sample, the hop count and the fill count (pairs
  since the last restart, up to 128). Forms d1 and d0 on each completed pair and offers the hop to
  the scheduler four cycles after the pair leaves the setup queue.

  Every restart clears the fill count: ``restart_all`` and ``link_hold`` those of all channels, and
  ``hop_lost`` that of the refused hop's channel in the cycle in which the scheduler refuses it. A
  pair that leaves the setup queue in that cycle or later counts as the first of the new window, so
  its oldest pair is taken as zero. ``restart_all`` and ``link_hold`` also drop every held even
  sample, and a pair whose even sample was dropped advances the hop count but is not queued.

  Two pairs of one channel leave the setup queue at least four cycles apart for any ``smp_clk`` up
  to 47.2 MHz (2/5 of ``clk``). This closes the lost-hop window. When the pair that leaves in cycle
  P is lost, its hop is refused in cycle P + 4, so a pair of its channel would keep the old fill
  only by leaving in cycle P + 2 or P + 3. The spacing follows from three facts:

  * The next pair of a channel completes with an odd sample at least two bus words later, one word
    per ``smp_clk`` cycle. At 40 MHz that is 50 ns, or 5.9 cycles, so smp_link's pointer
    synchronizer presents the two words at least five cycles apart, and a late resolution of the
    first word's pointer step brings them one cycle closer at most.
  * From smp_link to the push, a sample that forms a hop takes a fixed number of cycles. Its chirp
    read is granted at once, because no table write is issued while ``run`` is 1 and no sample is
    taken while the BIST holds the table's port.
  * The queue pops a pair in the cycle after its push unless a pop took the cycle before. Pops take
    two cycles, and words come at least two cycles apart unless a late resolution brings one a
    cycle closer. A pop therefore waits only when the word before its pair came late, and the
    pair's own word is then on time, so the queue never adds its cycle to the synchronizer's.

  The minimum spacing is therefore floor(2 f_clk / f_smp) - 1 cycles, which is 4 or more while f_smp
  is at most 2 f_clk / 5. With no late resolution it is 5 cycles at 40 MHz.

hop_sched
  The ready queue (up to 12 hops, FIFO order), lost-hop detection and restart, per-channel
  ``fresh`` flags, and the bin issue: one issue slot per cycle, index t from 0 to BPL-1, skipped
  when the table port is taken. Sends lost_valid, lost_channel, lost_hop to cfg_decoder and
  restart_mask[11:0] (pulse) to peak_detect, and hop_lost (pulse) to delay_line. ``restart_all``
  restarts every channel, ``link_hold`` and ``bist_active`` empty the queue and abort the pass. A
  restart reaches peak_detect only after the first bin of a pass that started before it, so that
  pass is counted ahead of the restart. A hop that waits when its channel restarts, or is offered
  in that cycle, keeps the ``fresh`` flag that it was queued with, so it is passed in the old
  window. Unless the restart is that channel's lost hop, the channel's restart is also held until
  the first bin of that hop's pass. The twiddle read of a slot is issued one cycle before its strip
  read, and the scheduler forms the twiddle's sum and difference and moves the twiddle, d1 and d0
  to the lanes.

bin_store
  The six strips and the lane-to-strip map: lane q of channel c keeps its bins in strip
  ((c mod 3) + 3 q) mod 6 at address (c div 3) * 128 + t for two lanes, and in strip (c + q) mod 6
  at address ((c div 6) * 4 + q) * 64 + t for four. Read data is registered at the strip pins
  (edge 1), then selected, replaced by zero in the first pass after a restart, and moved to the
  lane, which registers it at edge 2. Write data from the lanes goes to port B at edge 8.

bin_lane
  One lane: edges 2 to 7 of the loop, two complex products by the rotated twiddle, the additions
  of d1 and d0, rounding and saturation. Each product takes two edges: its operands and their sum
  (edges 2 and 5), then the three real products (edges 3 and 6).

peak_detect
  Takes the new bins from the lanes:

  ============== ============ =================================================================
  Signal         Width        Meaning
  ============== ============ =================================================================
  bin_valid      1            The lanes carry a new bin this cycle
  bin_first      1            First issue slot of a pass (t = 0)
  bin_last       1            Last issue slot of a pass (t = BPL - 1)
  bin_channel    4            Channel of the pass
  bin_hop        20           Hop count of the pass
  bin_t          8            Issue index t; lane q holds bin t + q * BPL
  bin_re         LANES*16     Re(X') of each lane
  bin_im         LANES*16     Im(X') of each lane
  bin_abort      1            The pass in progress is dropped (link reset or BIST run)
  restart_mask   12           Channels whose trackers return to ARMED (pulse, in step with the
                              bins, see below)
  threshold      12*16        From cfg_decoder
  ============== ============ =================================================================

  Computes m(k), the neighbour tests (holding the first two bins of every lane until the pass
  ends, double-buffered), the pass peak, and the trackers, and hands the best peaks to
  peak_refine, which it instantiates as ``u_refine``. Gives det_valid and det_rec[63:0].

  A restart of channel c takes effect after every pass of c whose first bin reached peak_detect
  before the restart_mask pulse, and before every later pass. hop_sched therefore gives the pulse
  no earlier than the first bin of a running pass of c, so that pass completes first. bin_abort
  drops only the pass whose bins are still arriving. A pass that has shown its last bin
  completes.

  Each new best peak is refined when it is found, and only its dir and frac are kept, so the
  trackers hold no neighbour magnitudes. A record whose best peak came from its own pass waits
  for that refinement, about 30 cycles.

peak_refine
  start, m_left[31:0], m_peak[31:0], m_right[31:0] -> busy, done, dir, frac[7:0]. Two serial
  integer square roots and a serial divider. At most 60 cycles.

report_framer
  scan_en (for the queue wrapper); det_valid + det_rec, lost_rec_valid + lost_rec,
  restart_rec_valid + restart_rec, rb_rec_valid + rb_rec (64 bits each); flush (BIST start); the
  BIST bus -> rpt_clk, rpt_valid, rpt_data[15:0], record_drop (pulse), queue_full, queue_fail. Holds one record per source, the queue SRAM and its collar, the prefetch register and the
  output registers, which load on the clk edge at which rpt_clk falls.

jtag_tap
  tck, trst_n (direct), tms, tdi, test_mode -> tdo, tdo_en; bist_start (tck level), bist_done
  (clk, synchronized inside), bist_fail[10:0] (clk, read only while done is 1). bist_start is the
  BIST_CTRL bit. It is cleared on the falling edge of tck after the synchronized done rises, unless
  Update-DR sets it from 0 on that edge.

mbist_ctrl
  bist_start (tck level, synchronized inside) -> the BIST bus, bist_running, bist_done, and the
  fail bits gathered from the collars (fail[10:0] in, bist_fail[10:0] out).

courser_core
  Every unit above, the reset synchronizers (core, link on each side), and the scan ports
  (scan_in unused and scan_out tied low in the RTL). The core side of the link is reset by the AND
  of the core reset and its own synchronized smp_rst_n, so rst_n holds the link too, and link_hold
  is 1 while either is low.

courser_chip
  The pad ring and courser_core (``u_core``). A one-bit port's pad is ``u_pad_<port>`` and a bus
  bit's pad is ``u_pad_<port>_<bit>`` (``u_pad_smp_data_3``). Supply pads are numbered from 0 on
  each side (n, e, s, w), and the floorplan places every pad by name on the side below. I/O
  fillers are added by the floorplan, not in the RTL.

  ====== ====================================================== ============================== =====
  Side   Pads                                                   Cell                           Count
  ====== ====================================================== ============================== =====
  North  u_pad_clk, u_pad_rst_n                                 sg13g2_IOPadIn                 2
  North  u_pad_vdd_n0 to n2, u_pad_vss_n0 to n2                 sg13g2_IOPadVdd, IOPadVss      6
  North  u_pad_iovdd_n0 to n3, u_pad_iovss_n0 to n3             sg13g2_IOPadIOVdd, IOPadIOVss  8
  West   u_pad_smp_clk, u_pad_smp_rst_n, u_pad_smp_data_0 to    sg13g2_IOPadIn                 22
         15, u_pad_smp_tag_0 to 3
  South  u_pad_tck, u_pad_tms, u_pad_tdi, u_pad_trst_n,         sg13g2_IOPadIn                 14
         u_pad_test_mode, u_pad_scan_en, u_pad_scan_in_0 to 7
  South  u_pad_tdo                                              sg13g2_IOPadTriOut16mA         1
  South  u_pad_scan_out_0 to 7                                  sg13g2_IOPadOut4mA             8
  South  u_pad_vdd_s0, u_pad_vss_s0                             sg13g2_IOPadVdd, IOPadVss      2
  East   u_pad_rpt_clk, u_pad_rpt_valid, u_pad_rpt_data_0 to    sg13g2_IOPadOut16mA            18
         15
  East   u_pad_vdd_e0, u_pad_vss_e0, u_pad_iovdd_e0,            sg13g2_IOPadVdd, IOPadVss,     4
         u_pad_iovss_e0                                         IOPadIOVdd, IOPadIOVss
  ====== ====================================================== ============================== =====

  Supply pads carry a keep attribute, since they have no signal pins. The corners
  (``u_corner_ne``, ``u_corner_nw``, ``u_corner_se`` and ``u_corner_sw``, sg13g2_Corner) and the
  I/O fillers are made by the floorplan script, because the corner cell has no Liberty view and
  the sign-off's reading of the RTL can't take it.
