# Courser-CSD static drop of one workload

set workload $::env(DROP_WORKLOAD)
set corner $::env(DROP_CORNER)
set out_dir $::env(DROP_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist}
switch $corner {
  typ { set supply 1.2 }
  slow { set supply 1.08 }
  default { error "drop: unknown corner $corner" }
}
puts "drop: workload $workload, corner $corner, layout $::env(DROP_DEF)"

# Read the routed layout without Liberty
# The solver adds the timing engine's own power of every Liberty cell to the power set here, so
# no Liberty is read and each instance carries only the power of the table.
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
foreach name $sram_names {
  read_lef $sram_dir/lef/$name.lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set each instance's power from the table
# The pads are left out, because their current enters at the feed point.
set table_file $::env(DROP_POWER_TABLE)
puts "drop: instance power from $table_file"
foreach inst [$block getInsts] {
  set odb_name([string map {\\ {}} [$inst getName]]) $inst
}
set stream [open $table_file]
if {[gets $stream line] < 0 || [lrange [split $line \t] 0 1] ne {instance cell}} {
  error "drop: $table_file has no instance table"
}
set instances 0
set power_w 0.0
set pad_w 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![info exists odb_name($name)] || ![string is double -strict $total]} {
    error "drop: unreadable or unknown instance in $table_file: $line"
  }
  set inst $odb_name($name)
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set pad_w [expr {$pad_w + $total}]
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $total
  set power_w [expr {$power_w + $total}]
  incr instances
}
close $stream
if {$instances < 1000} {
  error "drop: $table_file holds only $instances core instances"
}
set power_mw [expr {1000.0 * $power_w}]
puts [format "drop: %d instances, %.2f mW, %.2f mA, without the pads' %.2f mW" $instances $power_mw \
  [expr {$power_mw / $supply}] [expr {1000.0 * $pad_w}]]

# Find the bond pad of a supply pad
# The bond pad abuts its I/O cell on the side away from the core.
proc bond_pad {pad} {
  set box [$pad getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set bond [$inst getBBox]
    if {[$bond xMin] <= [$box xMax] && [$bond xMax] >= [$box xMin] &&
        [$bond yMin] <= [$box yMax] && [$bond yMax] >= [$box yMin]} {
      return $inst
    }
  }
  error "drop: no bond pad on [$pad getName]"
}

# Feed each net at the bond pads of its supply pads
# The bond pad is the net's TopMetal2 where the supply enters. The DEF holds it only as a pin,
# so it is added as a wire, and the solver joins it to the pad's own supply pin and from there
# to the pad strap. A bond pad that reaches no wire of the net fails the connectivity check.
set pads(VDD) sg13g2_IOPadVdd
set pads(VSS) sg13g2_IOPadVss
set top_layer [$tech findLayer TopMetal2]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bond_wire [odb::dbSWire_create $net ROUTED]
  set source_file $out_dir/$net_name.sources.csv
  set stream [open $source_file w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pads($net_name)} continue
    set bond [[bond_pad $inst] getBBox]
    odb::dbSBox_create $bond_wire $top_layer [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax] STRIPE
    set x [expr {([$bond xMin] + [$bond xMax]) / 2000.0}]
    set y [expr {([$bond yMin] + [$bond yMax]) / 2000.0}]
    set size [expr {min([$bond getDX], [$bond getDY]) / 1000.0}]
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    puts $stream "$x, $y, $size, $voltage"
    puts "drop: $net_name fed at the bond pad of [$inst getName], $x $y um"
    incr count
  }
  close $stream
  if {$count != 5} {
    error "drop: expected 5 $net_name pads, found $count"
  }

  # Solve the grid
  set voltage_file $out_dir/$net_name.voltage.csv
  set current_file $out_dir/$net_name.current.csv
  file delete $voltage_file $current_file
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file \
    -enable_em -em_outfile $current_file -error_file $out_dir/$net_name.errors.rpt

  # Find the worst cell pin
  # Every sink is a cell pin, so the worst node of the grid is one of them.
  set stream [open $voltage_file]
  gets $stream
  set worst ""
  set worst_pin ""
  set pins 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst_name term layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set worst_pin "$inst_name/$term at $x $y um"
    }
    incr pins
  }
  close $stream
  if {$pins == 0} {
    error "drop: $voltage_file holds no cell pin"
  }
  set drop_pct($net_name) [expr {100.0 * $worst / $supply}]
  set drop_at($net_name) $worst_pin
  puts [format "drop: %s worst %.2f mV (%.3f%%) at %s, over %d pins" $net_name \
    [expr {1000.0 * $worst}] $drop_pct($net_name) $worst_pin $pins]

  # List the net's wires and vias for the current-density check
  set stream [open $out_dir/$net_name.shapes.csv w]
  puts $stream "kind,layer,x_min,y_min,x_max,y_max,cuts"
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        puts $stream [format "wire,%s,%.4f,%.4f,%.4f,%.4f,0" [[$shape getTechLayer] getName] \
          [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}] \
          [expr {[$shape xMax] / 1000.0}] [expr {[$shape yMax] / 1000.0}]]
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      set cuts 0
      set cut_layer ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          incr cuts
          set cut_layer [[$box getTechLayer] getName]
        }
      }
      puts $stream [format "via,%s,%.4f,%.4f,%.4f,%.4f,%d" $cut_layer \
        [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}] \
        [expr {[$shape xMax] / 1000.0}] [expr {[$shape yMax] / 1000.0}] $cuts]
    }
  }
  close $stream
}

# Write the figures
set result [open $out_dir/drop.txt w]
puts $result "workload $workload"
puts $result "corner $corner"
puts $result [format "power_mw %.3f" $power_mw]
puts $result [format "vdd_drop_pct %.4f" $drop_pct(VDD)]
puts $result [format "vss_drop_pct %.4f" $drop_pct(VSS)]
puts $result "vdd_worst [string map {{ } _} $drop_at(VDD)]"
puts $result "vss_worst [string map {{ } _} $drop_at(VSS)]"
close $result
