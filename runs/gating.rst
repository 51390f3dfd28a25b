Clock gating of the RTL
=======================

Release 1.1 gates the clocks of the registers that load only under conditions. The plan, with
every gate's group, enable, duty and saving, is in the specification (Courser-CSD specification,
section Clock gating). This record gives the runs that decided the RTL: the power of release 1.0
that the plan is held against, the duty of each gate, the review's two faults, the proof against
1.0 and the mutant draw.

Power of release 1.0
--------------------

Commit 4c5849d was built again with ``make gds`` and run through ``signoff run --only power``
(``power 4c5849d``). It gave 101.31 mW, the figure of the release run, and the power of each
instance. The registers drew 47.66 mW, the clock tree 17.39 mW in 1,640 buffers, the SRAMs
19.89 mW, the pads 4.26 mW and the rest of the logic 12.11 mW. A register whose data stands still
draws 3.8 to 5.1 uW, so almost all of a register's power is at its clock pin. Shared out by the
registers below each tree buffer, the tree adds 1.8 uW to each register. The leaf buffers drew
12.4 mW and the buffers above them 5.0 mW.

Duty of the gates
-----------------

``make gate-duty`` counts the edges of every gated clock in the testbench's workload run of the
RTL, and weights each group's duty by its registers. On the final RTL (38 gates):

================================ ========= ===========
Group                            Registers Duty (%)
================================ ========= ===========
peak_detect track                984       1.29
hop_sched stored                 684       0.59
delay_line channel               540       1.77
peak_detect finish               506       0.59
collars (11 gates)               384       0.00
cfg_decoder records              233       0.17
peak_detect stream               200       75.52
peak_detect best                 210       74.34
smp_link entry (``smp_clk``)     160       4.48
================================ ========= ===========

The other groups are in the specification's table. The workload exercises no BIST, so the
collars and the march gate stay shut in it.

Review findings H1 and H2
-------------------------

The first RTL had 96 gates, six of them gated on a change: the record and table write registers,
the three pass setup stages of the delay line, and the detector's item test and decision
registers. The review of the plan (H1 to H5 in the review table) showed two faults in them.

The change compare of the oldest-pair stage follows the delay line's read data, and synthesis
timed its gate's enable at -0.080 ns with ideal clocks, where the same SRAM read into
``old_pair`` had +0.851 ns. The three pass setup stages left the plan.

The change-gated registers have no reset. In the four-state run of the synthesized netlist their
compare stayed unknown, and so did their gated clock, which the kit's flop model does not take as
an edge:

::

    xsim: ERROR at   169.093 ns, clk cycle 0 after the resets: rpt_data=xxxxxxxxxxxxxxxx

An asynchronous reset on these registers and their sources cured the run, but the proof against
1.0 then ended not equivalent (exit 1), since it pairs registers with their clear pins and 426
points differed, the first of them the clear of ``u_cfg.packet_check[0]``.

The final RTL has no new reset. Each change-gated gate also opens on every event that sets a
valid bit that qualifies its registers, so an unknown register loads a known value on a known
edge before it is read, and the decision registers, whose sources are unreset and change in 39% of
the cycles, stay ungated. ``make xsim-final`` on the synthesized netlist then passed with 26,527
pin checks and none unknown, and ``make xsim`` on the RTL as well.

Gates per channel
-----------------

The first RTL also had a gate for each channel of the chirp counts, the delay line's channel
state, the stored hops and the trackers, for each source of the framer's held records and for
each FIFO entry. The sign-off's mutant check on that RTL failed, 23 of 30 and 13 of 20 caught::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the
    prover cannot model

Each array written under several gated clocks is read as a memory with several write clocks, which
its prover cannot model. Every mutant that only kept a gate open therefore survived. Each of
these arrays is now written in one block, as in 1.0, under one gate whose enable is the OR of the
per-channel terms. The duties rise to those of the whole unit, which costs about 0.2 mW, and 54
gates fewer leave 38.

Proof against release 1.0
-------------------------

``make equiv-release`` proves the synthesized netlist of the gated RTL equal to release 1.0, with
the gates taken as enables, in two steps: 1.0's netlist from the current synthesis script against
the 1.0 RTL, then the gated netlist against that netlist, register by register. Straight against
the 1.0 RTL the proof gave no answer in 10 minutes. On the final RTL both steps ended equivalent
(exit 0), the first with registers free from the reset and the second register by register with
the gates as enables. ``make equiv-release-fails`` removes ``link_hold`` from the chirp count
gate's enable, and the second step then ends not equivalent (exit 1) at the data of
``u_chirp.phase[0][0]``. The checker's verdict lines are kept in ``tools/README.rst``.

Both steps cover the functional mode, with ``scan_en`` and ``test_mode`` held at 0 and every
gate's test enable tied low.

Mutant draw
-----------

On the final RTL the control draw passes with 17 of 20 and the draw over all modules catches
25 of 30, one below the bar of 26 (``mutants 083a8bc``, the locked testbench alone). Two mutants
were proved equivalent and replaced: one keeps the item test gate open, and one loads the serve
registers on every open cycle of their gate. Four survivors are those of
release 1.0 (the ``scan_en`` gates of three SRAM wrappers and the reset of the TAP's done
synchronizer). The fifth forces bit 3 of the packet checksum to 0 on the hold path of the gated
packet registers. With the gate, that path runs only in cycles that end or drop a packet, after
which the next header reloads the checksum before it is compared, so no output shows the change,
by reasoning from the RTL. The sign-off's prover did not decide it within its budget, and the
equivalence checker, run on a synthesized copy with the mutation against the RTL, gave no answer
after 40 minutes. The testbench is locked for this release, so the draw stays open in
``signoff/pending``.

That reasoning missed the test pin. While ``scan_en`` is high, every gate opens in every cycle,
and the forced bit then reaches a checksum between a header and its payload. The sign-off sets
aside a mutant that shows only when a gate's test pin rises, since ``[[inserted]]`` holds
``scan_en`` at 0, but its analysis ends with a difference in frame 73 of its own model of the chip
(``runs/signoff.rst``, section Mutant draw tried again). ``make mutant-proof`` proves
the decoder's outputs unchanged by the mutant with ``scan_en`` held at 0, and ``make
mutant-proof-fails`` shows that they change with ``scan_en`` free (``runs/signoff.rst``,
record run c712701). The row in ``signoff/pending`` is now a 'tool:' row with that proof standing
in.

Not run
-------

The mutant check was not run with the gating cases of ``make gating-tests``, which count for it
outside a release. Coverage on the final RTL with those cases passed at 99.7% of lines and 99.0%
of branches, as in release 1.0.
