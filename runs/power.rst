Power of release 1.1
====================

The workload power of the gated layout is 65.85 mW at the typical corner, against 101.31 mW for
release 1.0, which meets the goal of 70 mW. Both figures are the sign-off's power check on its own
workload run of the routed netlist: ``power 4c5849d`` on a rebuild of release 1.0, and the record
run of release 1.1 (``record run 1.1``, layout with DEF prefix 4d157db12c7f). The sign-off leaves
glitch power out in both.

The tables below are written by ``scripts/power_table.py`` from the two runs' power of each
instance and their routed netlists. A register's figure includes its share of the clock tree:
each tree buffer's and each gate's power is shared out over the registers below it. Synthesis keeps
unit names only on registers, gates and macros, so the rest of the logic, the SRAMs and the pads
are given for the whole chip.

By unit
-------

============================ ========= ===== =========== ==========
Unit                         Registers Gates Before (mW) After (mW)
============================ ========= ===== =========== ==========
smp_link                     243       2     0.72        0.32
cfg_decoder                  636       4     4.36        0.16
chirp_gen                    286       2     1.70        0.13
dechirp                      158       0     1.18        1.18
table_mem                    68        1     0.54        0.35
delay_line                   1333      5     8.42        2.79
hop_sched                    1316      3     8.63        3.48
bin_lane (2)                 1224      0     10.85       10.93
bin_store                    432       6     3.27        1.97
peak_refine                  180       1     1.16        0.06
peak_detect                  2978      9     20.30       7.81
report_framer                492       4     3.26        0.49
jtag_tap                     50        0     0.04        0.05
mbist_ctrl                   59        1     0.43        0.28
courser_core, top            6         0     0.04        0.04
clock tree to SRAMs and pads                 0.15        0.15
other logic                                  12.11       11.53
SRAMs                                        19.89       19.89
pads                                         4.26        4.26
Total                        9461      38    101.31      65.85
============================ ========= ===== =========== ==========

By clock gate group
-------------------

=========================================== ========= =========== ==========
Group                                       Registers Before (mW) After (mW)
=========================================== ========= =========== ==========
ungated                                     3234      25.56       26.12
u_peak.u_gate_track                         984       6.20        0.13
u_sched.u_gate_stored                       684       4.02        0.07
u_delay.u_gate_channel                      540       3.28        0.10
u_peak.u_gate_finish                        506       3.16        0.06
u_delay.u_gate_queue                        281       1.90        0.06
u_framer.u_gate_hold                        256       1.70        0.03
u_peak.u_gate_stream                        200       1.61        1.44
u_cfg.u_gate_records                        233       1.59        0.04
u_cfg.u_gate_control                        208       1.43        0.04
u_bin_store.g_collar[].u_collar.u_gate_read 192       1.41        0.10
u_peak.u_gate_best                          210       1.31        1.14
u_peak.u_refine.u_gate_refine               180       1.16        0.06
u_chirp.u_gate_count                        204       1.16        0.07
u_cfg.u_gate_status                         124       0.84        0.01
u_peak.u_gate_hold                          128       0.81        0.03
u_peak.u_gate_record                        122       0.76        0.03
u_peak.u_gate_tested                        105       0.72        0.06
u_sched.u_gate_bank                         122       0.71        0.03
u_delay.g_collar[].u_collar.u_gate_read     96        0.67        0.02
u_sched.u_gate_queue                        100       0.65        0.03
u_peak.u_gate_pass                          105       0.64        0.03
u_framer.u_gate_queue                       89        0.57        0.02
u_chirp.u_gate_queue                        79        0.52        0.03
u_cfg.u_gate_packet                         65        0.45        0.02
u_framer.u_queue_collar.u_gate_read         64        0.44        0.01
u_peak.u_gate_pass_info                     64        0.41        0.02
u_link.u_gate_entry                         160       0.36        0.02
u_framer.u_gate_shift                       48        0.30        0.16
u_table.u_collar.u_gate_read                32        0.23        0.02
u_bist.u_gate_march                         26        0.19        0.01
u_link.u_gate_word                          20        0.12        0.01
=========================================== ========= =========== ==========

The gated groups fell from 39.3 mW to 3.9 mW, a saving of 35.4 mW, against the specification's
upper bound of 36.6 mW (the same 39.3 mW times one less each group's duty). The whole chip saved
35.5 mW. The detector's stream and best groups, open in three of four cycles, keep most of
their power, as planned. The ungated registers rose by 0.6 mW, because the clock trees are about
0.3 ns longer with the gates as tree nodes. The other logic fell by 0.6 mW.

Not run or left out
-------------------

The power of the gates' enables and change compares is inside "other logic" and is not shown
apart. Power at the slow and fast corners was not run.
