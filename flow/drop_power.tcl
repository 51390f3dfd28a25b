# Courser-CSD power of the test workloads

set workload $::env(DROP_WORKLOAD)
set corner $::env(DROP_CORNER)
set out_dir $::env(DROP_DIR)
set project_root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist}
if {$workload ni {shift bist}} {
  error "drop_power: unknown workload $workload"
}
puts "drop_power: workload $workload, corner $corner, layout $::env(DROP_DEF)"

# Read the libraries of the corner
switch $corner {
  typ {
    set lib_corner typ_1p20V_25C
    set io_corner typ_1p2V_3p3V_25C
  }
  slow {
    set lib_corner slow_1p08V_125C
    set io_corner slow_1p08V_3p0V_125C
  }
  default {
    error "drop_power: unknown corner $corner"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$lib_corner.lib
read_liberty $io_dir/lib/sg13g2_io_$io_corner.lib
foreach name $sram_names {
  read_liberty $sram_dir/lib/${name}_$lib_corner.lib
}

# Read the routed layout and its extracted wires
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
foreach name $sram_names {
  read_lef $sram_dir/lef/$name.lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $workload
read_sdc $project_root/constraints/courser_chip.sdc
puts "drop_power: parasitics from $::env(DROP_SPEF)"
read_spef $::env(DROP_SPEF)

# Take the board loads off the outputs
# They hang on the I/O supply, which the core grid does not carry.
set_load 0.0 [all_outputs]

# Set every net's activity from a toggle count
suppress_message STA 310
# Each net's rate goes on its driver, an output pin or an input port, and the loads take it from
# there. Clock ports keep the rate of their clock in the workload's mode.
proc apply_activity {file_name} {
  set block [ord::get_db_block]
  set stream [open $file_name]
  set window ""
  set nets 0
  set missing {}
  while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    if {[string index $line 0] eq "#"} {
      if {[lindex $fields 1] eq "window_ns"} {
        set window [expr {[lindex $fields 3] - [lindex $fields 2]}]
      }
      continue
    }
    if {$window eq "" || [llength $fields] != 3} {
      error "drop_power: unreadable line in $file_name: $line"
    }
    lassign $fields name toggles high
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend missing $name
      continue
    }
    set density [expr {$toggles / $window}]
    set duty [expr {min(1.0, $high / $window)}]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        lappend pins [sta::find_pin [$iterm getName]]
      }
    }
    if {$pins ne ""} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    foreach bterm [$net getBTerms] {
      set port [get_ports [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
    incr nets
  }
  close $stream
  if {$missing ne ""} {
    error "drop_power: [llength $missing] nets of $file_name are not in the layout, such as [lindex $missing 0]"
  }
  if {$nets < 1000} {
    error "drop_power: $file_name holds only $nets nets"
  }
  return $nets
}

# Find the heaviest window
# The BIST gives one count per group, and the group with the most power is kept.
set heaviest ""
foreach file_name $::env(DROP_ACTIVITY) {
  set nets [apply_activity $file_name]
  set power_mw [expr {1000.0 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
  puts [format "drop_power: %s, %d nets, %.2f mW" [file tail $file_name] $nets $power_mw]
  if {$heaviest eq "" || $power_mw > $heaviest_mw} {
    set heaviest $file_name
    set heaviest_mw $power_mw
  }
}
if {$heaviest eq ""} {
  error "drop_power: no activity file given"
}
apply_activity $heaviest
puts [format "drop_power: %s power %.2f mW from %s" $workload $heaviest_mw [file tail $heaviest]]

# Report the power
report_activity_annotation > $out_dir/annotation.rpt
report_power > $out_dir/power.rpt
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] >> $out_dir/power.rpt
report_power

# Write each instance's power for the grid solve
set table [open $out_dir/instances.tsv.new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  incr count
}
close $table
file rename -force $out_dir/instances.tsv.new $out_dir/instances.tsv
set summary [open $out_dir/power.txt w]
puts $summary "workload $workload"
puts $summary "corner $corner"
puts $summary "window [file rootname [file tail $heaviest]]"
puts $summary [format "power_mw %.3f" $heaviest_mw]
close $summary
puts "drop_power: $count instances written to $out_dir/instances.tsv"
