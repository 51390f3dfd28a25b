# Courser-CSD full chip, metal-only fix of release 1.4: sign-off configuration

include = "signoff/courser_chip.limits.toml"
name = "courser_chip_eco"
design = "build/eco/src/design.json"
patience = 4

# Where the synthesized netlist and the final layout lie; a run on a saved copy passes
# -D synth_dir=... -D final_dir=...
[vars]
synth_dir = "build/eco/synth"
final_dir = "build/eco/final"

[files]
synth = "$synth_dir/courser_chip.v"
def = "$final_dir/courser_chip.def"
gds = "$final_dir/courser_chip.gds"

# SRAM macros of the kit, with the project's simulation models
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv", "tb/models/sram_model.sv", "tb/models/sram_pins.svh"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/models/sram_model.sv", "tb/models/sram_pins.svh"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tb/models/sram_model.sv", "tb/models/sram_pins.svh"]

# The layout's LEF views: the kit's technology and cells from the layout flow's platform, with the
# I/O cells, whose fillers and corners stand in the pad ring, and the bond pads over them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Modes, each read from the one constraint file, which takes its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/courser_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/courser_chip.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/courser_chip.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/courser_chip.sdc"]

# Board load on every output, and the driving cell that gives every input the board's 1 ns
# transition
[[timing.port]]
name = "*"
load_ff = 5000
driver = "sg13g2_buf_2"

# Scan flops and chains are put in after the floorplan, and the scan ports of the RTL are wired
# then. Functional mode is compared with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# Lockup latches that the stitching puts in where a chain changes clock or edge
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "scan lockup latches, open while the clock of the flop before them is low, where a chain passes to another clock or edge"

# Pad views for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The board's 5 pF lies above every output pad's Liberty limit (0.66 pF at 4 mA, 2.1 to 2.2 pF
# at 16 mA), though the pads' tables reach far beyond it.
[[timing.macro_pin]]
name = ["u_pad_rpt_clk/pad", "u_pad_rpt_valid/pad", "u_pad_rpt_data_*/pad", "u_pad_scan_out_*/pad", "u_pad_tdo/pad"]
reason = "the board load of 5 pF on every output exceeds the output pads' max_capacitance"

# Crossings between the three input clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link.write_gray", "u_core.u_link.read_gray", "u_core.u_link.capture_live", "u_core.u_tap.bist_start", "u_core.u_bist.bist_done"]
reason = "Gray pointers of the sample FIFO, the write side's open flag, and the BIST start and done levels, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link.entries"]
to = ["u_core.u_link.word_data", "u_core.u_link.word_tag"]
reason = "FIFO words, read only after the write pointer that announces them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bin_store.g_collar[*].u_collar.fail", "u_core.u_delay.g_collar[*].u_collar.fail", "u_core.u_framer.u_queue_collar.fail", "u_core.u_table.u_collar.fail"]
to = ["u_core.u_tap.dr_shift"]
reason = "BIST fail bits, held from 40 clk cycles before done rises and captured by the TAP only while the synchronized done is 1"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "smp_rst_n", "u_core.u_core_reset.u_sync.u_stage1", "u_core.u_link_reset.u_sync.u_stage1"]
modes = ["func", "bist"]
reason = "each reset pin enters a reset synchronizer in every domain that it resets, and the core side of the sample link resets the synchronizer that reports it to the sample side"

[[crossing]]
scheme = "other"
from = ["rst_n", "smp_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the resets come straight from their pins, and the tester holds them inactive while it shifts and captures"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP directly, as IEEE 1149.1 allows, and is released with tms high so that the controller stays in Test-Logic-Reset"

# Pair parity of each channel equals bit 0 of its frequency count from reset on, so synthesis
# keeps one register for both, and the comparison with the RTL cannot pair them. The equivalence
# script of the project proves the placed netlist equal to the RTL with these registers free.
[[retimed]]
registers = ["u_core.u_chirp.parity", "u_core.u_chirp.queue_parity"]
reason = "synthesis joins each channel's pair parity with bit 0 of its equal frequency count, and the chirp queue's parity with it; the project's equivalence run proves the netlist equal to the RTL"

# The scan-shift run must see a table write that the scan_en gate lets through
[[fault]]
patch = "tests/cases/faults/eco_table_shift_write.patch"
fails = "bench:run/test=jtag"

# The status counters' gate must open for a table write that the BIST refuses
[[fault]]
patch = "tests/cases/faults/eco_status_gate_term.patch"
fails = "bench:run/test=bist"

# The BIST run must read STATUS bit 0 set while RUN is set
[[fault]]
patch = "tests/cases/faults/eco_status_busy_abort.patch"
fails = "bench:run/test=bist_busy"

# Workload power at the typical corner, with the clock gates in
[[goal]]
figure = "power_mw"
max = 70

# Clock gating cases of the reference model, played by the main testbench through +cases= and by
# the link reset testbench
[[extra_bench]]
top = "courser_tb"
files = ["build/eco/src/tb/courser_tb_pkg.sv", "build/eco/src/tb/sample_host.sv", "build/eco/src/tb/report_monitor.sv", "build/eco/src/tb/jtag_host.sv", "build/eco/src/tb/courser_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=restart_run +cases=tests/cases/gating/run_restart", "+test=restart_run +cases=tests/cases/gating/lost_hop"]

[[extra_bench]]
top = "link_reset_tb"
files = ["build/eco/src/tb/courser_tb_pkg.sv", "build/eco/src/tb/sample_host.sv", "build/eco/src/tb/report_monitor.sv", "build/eco/src/tb/jtag_host.sv", "build/eco/src/tb/gating/link_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+cases=tests/cases/gating/link_reset"]

# The fix's size. No instance is added, moved or resized, which [frozen] base_layers holds. The
# figure cells_added counts a cell that had no connection in the start and has one in the fix: the
# cut's three tie-high cells, which hold the RESET_B pins of the two synchronizers of the link
# reset and of the two spare flops, are the only cells that the cut asks for without an input, so
# it may count those three and no more. The nets routed again are at most twice the 96 nets that
# the cut's connections touched before the first layout of the fix.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 192

# Release 1.3's routed layout, as make rebuilds it, is the start. The fix changes Metal1 to
# Metal5 and their vias only. The spares that it connects keep their places and cells, so the
# frozen kinds see no change on them and none is listed as an exception.
[frozen]
start = "build/flow/final/courser_chip.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
