# Courser-CSD synthesis

# Read the settings
# Words of the form name=value: top, lanes, out, files (a file list), hierarchy (1 for the
# area-by-unit run) and threads. LANES is set only where it is given.
set settings [dict create top courser_chip lanes "" out build/synth files "" hierarchy 0 threads 4]
foreach word $argv {
  set split [string first = $word]
  dict set settings [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
puts "synth: $top, results in $out"

# Find the kit's views
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Read the layers and cells
read_lef -tech [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef -library [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
read_lef -library [file join $kit sg13g2_io lef sg13g2_io.lef]
foreach macro $sram_macros {
  read_lef -library [file join $kit sg13g2_sram lef $macro.lef]
}

# Read the slow corner, macros last
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [file join $kit sg13g2_io lib sg13g2_io_slow_1p08V_3p0V_125C.lib]

# Take the corner cells, which have no timing, from the kit's stand-in pad library
read_liberty [file join $kit sg13g2_io lib sg13g2_io_dummy.lib]
foreach macro $sram_macros {
  read_liberty [file join $kit sg13g2_sram lib ${macro}_slow_1p08V_125C.lib]
}

# Bar cells that synthesis must not choose
# Scan flops are swapped in after the floorplan, so every flop must be one with a scan twin.
# Pads, latches, delay cells, clock gates and three-state drivers appear only where the RTL
# instantiates them.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Keep every register of the RTL under its own name and polarity
# Sign-off compares the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $settings threads]

# Keep the units apart for the area report
if {[dict get $settings hierarchy]} {
  set_keep_hierarchy {smp_link cfg_decoder chirp_gen dechirp table_mem delay_line hop_sched bin_lane
    bin_store peak_detect peak_refine report_framer jtag_tap mbist_ctrl mbist_collar courser_core}
}

# Read the RTL
set files [dict get $settings files]
if {$files eq ""} {
  set design [read [open design.json]]
  regexp {"files":\s*\[([^\]]*)\]} $design -> listed
  set files [regsub -all {[",\s]+} $listed " "]
}
set parameters {}
if {[dict get $settings lanes] ne ""} {
  lappend parameters -parameter LANES=[dict get $settings lanes]
}
read_rtl -top $top {*}$parameters {*}$files

# Keep the enables that a metal-only fix would change
# Every clock gate's enable and every counter's increment enable stays a net of its own under its
# RTL name, so that a later fix can find it in the layout and change its driver alone. A name that
# matches no net stops the run.
set kept_nets {
  u_core.u_cfg.packet_enable u_core.u_cfg.control_enable u_core.u_cfg.records_enable
  u_core.u_cfg.status_enable u_core.u_chirp.count_enable u_core.u_chirp.queue_enable
  u_core.u_delay.queue_enable u_core.u_delay.channel_enable u_core.u_sched.queue_enable
  u_core.u_sched.stored_enable u_core.u_sched.bank_enable u_core.u_bist.march_enable
  u_core.u_bin_store.g_collar*.u_collar.read_enable u_core.u_delay.g_collar*.u_collar.read_enable
  u_core.u_framer.u_queue_collar.read_enable u_core.u_table.u_collar.read_enable
  u_core.u_peak.stream_enable u_core.u_peak.pass_info_enable u_core.u_peak.hold_enable
  u_core.u_peak.best_enable u_core.u_peak.finish_enable u_core.u_peak.tested_enable
  u_core.u_peak.pass_enable u_core.u_peak.track_enable u_core.u_peak.record_enable
  u_core.u_peak.u_refine.refine_enable u_core.u_framer.hold_enable u_core.u_framer.queue_enable
  u_core.u_framer.shift_enable u_core.u_link.entry_enable u_core.u_link.word_enable
  u_core.lost_valid u_core.u_cfg.issue_restart u_core.u_cfg.malformed_event
  u_core.u_cfg.do_table_write u_core.u_cfg.table_locked u_core.u_cfg.table_refused
  u_core.record_drop u_core.det_valid u_core.u_cfg.payload_word u_core.u_chirp.take
  u_core.u_delay.pair_done u_core.u_delay.pop u_core.u_sched.enqueue u_core.u_sched.issue
  u_core.u_bist.element_end u_core.u_framer.write_enable u_core.u_framer.read_enable
  u_core.u_link.write_enable u_core.u_link.read_enable
}
set kept_count 0
foreach name $kept_nets {
  set nets [get_nets -quiet $name]
  if {[llength $nets] == 0} {
    error "synth: no net $name to keep"
  }
  set_dont_touch $nets
  incr kept_count [llength $nets]
}
puts "synth: $kept_count enable nets kept"

# Read the flow constraints in functional mode
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc constraints/flow.sdc

# Build
synthesize -stages [file join $out stages]

# Report
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_estimate > [file join $out estimate.txt]
report_checks -path_count 20 -group_path_count 5 > [file join $out paths.txt]
report_checks -path_count 2000 -format end > [file join $out endpoints.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out electrical.txt]
report_results

# Write the netlist
if {![dict get $settings hierarchy]} {
  write_netlist [file join $out $top.v]
}
