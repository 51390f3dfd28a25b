# Courser-CSD clock tree

# Read the constraints again on the built tree
# Port delays count from the registers' mean clock arrival once the tree stands, and the flow's
# copy of the constraints was written before it.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_latency.tcl]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc pin_xy {pin} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

# Remove tree buffers that were left without loads
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}

# Move a hung buffer along its branch until its sinks arrive at the aim
# A level whose net already has 8 loads, or that was removed, is passed over. Each round moves
# one level, up when late and down when early, and the buffer ends on the best level tried. A
# buffer that is still early at the lowest level gets one more buffer behind it in each round.
proc free_level {branch level step} {
  for {set next [expr {$level + $step}]} {$next >= 0 && $next < [llength $branch]} {incr next $step} {
    if {[level_usable $branch $next]} {
      return $next
    }
  }
  return -1
}

proc settle_buffer {buffer branch level sinks aim} {
  set name [$buffer getName]
  set tried {}
  for {set round 1} {$round <= 6} {incr round} {
    remove_unloaded_buffers
    estimate_parasitics -placement
    set error [expr {[mean_arrival $sinks] - $aim}]
    puts [format "cts: %s round %d level %d off by %.3f ns" $name $round $level $error]
    dict set tried $level $error
    if {abs($error) <= 0.07} {
      break
    }
    set next_level [free_level $branch $level [expr {$error > 0 ? 1 : -1}]]
    if {$next_level < 0 && $error < 0} {
      set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [net_loads [get_nets -of_objects $output]] \
        -buffer_name ${name}_delay -net_name ${name}_delay
      set tried {}
      continue
    }
    if {$next_level < 0 || [dict exists $tried $next_level]} {
      break
    }
    hang_buffer $buffer $branch $next_level
    set level $next_level
  }
  set best $level
  dict for {tried_level tried_error} $tried {
    if {abs($tried_error) < abs([dict get $tried $best]) && [level_usable $branch $tried_level]} {
      set best $tried_level
    }
  }
  if {$best != $level} {
    hang_buffer $buffer $branch $best
    set level $best
  }
  if {abs([dict get $tried $best]) > 0.07} {
    set level [settle_size $buffer $branch [dict keys $tried] $sinks $aim]
  }
  return $level
}

# Size a hung buffer for the arrival nearest its aim
# Levels of the tree lie 0.1 to 0.3 ns apart, and the buffer's own size moves its sinks by a
# fraction of that, so every size is tried on each level that was tried.
proc settle_size {buffer branch levels sinks aim} {
  set best ""
  foreach level $levels {
    if {![level_usable $branch $level]} {
      continue
    }
    hang_buffer $buffer $branch $level
    foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set error [expr {[mean_arrival $sinks] - $aim}]
      if {$best eq "" || abs($error) < abs([lindex $best 2])} {
        set best [list $level $master $error]
      }
    }
  }
  lassign $best level master error
  hang_buffer $buffer $branch $level
  $buffer swapMaster [[ord::get_db] findMaster $master]
  puts [format "cts: %s on level %d as %s, off by %.3f ns" [$buffer getName] $level $master $error]
  return $level
}

# Make a clock buffer and its output net
proc clock_buffer {master name} {
  set block [ord::get_db_block]

  # Name the buffer apart from its net, since a netlist reader refuses a cell and a net of one name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return [list $buffer $net]
}

# Hang clock pins on a net in place of their own
proc move_clock_pins {pins net} {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

# Measure the clk tree
set block [ord::get_db_block]
set clock_root [get_nets -of_objects [get_pins u_pad_clk/p2c]]
set clock_registers [clock_sinks $clock_root registers]
set clock_mean [mean_arrival $clock_registers]
puts [format "cts: clk reaches %d register clock pins, mean arrival %.3f ns" \
  [llength $clock_registers] $clock_mean]

# Clock each SRAM ahead of the registers
# The tree builder balances the SRAM clock pins with the registers. Each SRAM is moved up its own
# branch instead, through a buffer of its own that drives all its clock pins, to the first net
# whose driver switches 0.15 ns before the aim. The buffer stands beside that driver and drives
# the wire to the SRAM, so the tree net gains one short load.
set sram_target [expr {$clock_mean - $::env(SRAM_CLOCK_LEAD)}]
set sram_groups {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set pins {}
    foreach pin [get_pins -quiet [$inst getName]/*_CLK] {
      if {[get_nets -quiet -of_objects $pin] ne ""} {
        lappend pins $pin
      }
    }
    lappend sram_groups [list [$inst getName] $pins]
  }
}
set index 0
set sram_levels {}
foreach group $sram_groups {
  lassign $group inst_name pins
  set branch [branch_above [get_nets -of_objects [lindex $pins 0]]]
  set level 0
  while {$level < [llength $branch] - 1} {
    if {[level_arrival $branch $level] <= $sram_target - 0.15 && [level_usable $branch $level]} {
      break
    }
    incr level
  }
  if {![level_usable $branch $level]} {
    set level [free_level $branch $level -1]
  }
  lassign [clock_buffer sg13g2_buf_8 sram_clock_$index] buffer buffer_net
  move_clock_pins $pins $buffer_net
  hang_buffer $buffer $branch $level
  lappend sram_levels [settle_buffer $buffer $branch $level $pins $sram_target]
  incr index
}

# Gather the report registers under one driver
# The divider and the data registers of the report bus share three leaf buffers under one
# driver, so that the forwarded clock and its data part only at the leaves. The registers are
# split by height into three groups, and the driver settles at the registers' mean arrival.
set report_cells [get_fanin -to [get_ports {rpt_data[*] rpt_valid rpt_clk}] -startpoints_only \
  -only_cells]
set report_pins {}
foreach pin [get_pins -of_objects $report_cells -filter "is_clock"] {
  lappend report_pins [list $pin {*}[pin_xy $pin]]
}
set report_pins [lsort -real -index 2 $report_pins]
set report_branch [branch_above [get_nets -of_objects [lindex $report_pins 0 0]]]
lassign [clock_buffer sg13g2_buf_8 report_clock] report_driver report_net
set group_size [expr {([llength $report_pins] + 2) / 3}]
for {set group 0} {$group < 3} {incr group} {
  set members [lrange $report_pins [expr {$group * $group_size}] \
    [expr {($group + 1) * $group_size - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach member $members {
    lassign $member pin x y
    lappend pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [clock_buffer sg13g2_buf_4 report_clock_leaf_$group] leaf leaf_net
  move_clock_pins $pins $leaf_net
  [$leaf findITerm A] connect $report_net
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $leaf setLocation [expr {int($sum_x / [llength $members] * $dbu)}] \
    [expr {int($sum_y / [llength $members] * $dbu)}]
  $leaf setPlacementStatus PLACED
}
set report_level 0
while {$report_level < [llength $report_branch] - 1} {
  if {[level_arrival $report_branch $report_level] <= $clock_mean - 0.35
      && [level_usable $report_branch $report_level]} {
    break
  }
  incr report_level
}
if {![level_usable $report_branch $report_level]} {
  set report_level [free_level $report_branch $report_level -1]
}
hang_buffer $report_driver $report_branch $report_level
set report_clock_pins [lmap entry $report_pins {lindex $entry 0}]
set report_level [settle_buffer $report_driver $report_branch $report_level $report_clock_pins \
  $clock_mean]
global_connect

remove_unloaded_buffers
estimate_parasitics -placement

# Report the arrivals that sign-off bounds
# The SRAMs must lead the registers' mean, and registers at ports must stay near it.
proc report_port_registers {report label registers mean} {
  set worst 0.0
  foreach pin $registers {
    set offset [expr {[rise_arrival $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  set line [format "%s: %d registers, worst offset from the mean %.3f ns" $label \
    [llength $registers] $worst]
  puts $report $line
  puts "cts: $line"
}

set clock_mean [mean_arrival $clock_registers]
set report [open [file join $::env(REPORTS_DIR) cts_arrivals.rpt] w]
puts $report [format "clk register mean %.3f ns, SRAM target %.3f ns" $clock_mean $sram_target]
foreach group $sram_groups level $sram_levels {
  lassign $group inst_name pins
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    puts $report [format "sram %s %.3f ns, lead %.3f ns, slew %.3f ns, %d levels up" \
      [get_full_name $pin] $arrival [expr {$clock_mean - $arrival}] \
      [get_property $pin slew_max_rise] $level]
  }
}
report_port_registers $report "report cluster" $report_clock_pins $clock_mean

# Report each clock gate's branch
# A gate should stand inside the box of its registers, and its registers should arrive with the
# ungated ones.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gated [dict create]
set outside {}
set gates [get_cells -quiet -filter "ref_name=~sg13g2_slgcp_*" *]
foreach gate $gates {
  set name [get_full_name $gate]
  set pins [clock_sinks [get_nets -of_objects [get_pins $name/GCLK]] registers]
  set xs {}
  set ys {}
  foreach pin $pins {
    dict set gated [get_full_name $pin] $name
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
  set gate_x [expr {$gate_x / double($dbu)}]
  set gate_y [expr {$gate_y / double($dbu)}]
  set distance [expr {max(0.0, [lindex $xs 0] - $gate_x, $gate_x - [lindex $xs end]) +
    max(0.0, [lindex $ys 0] - $gate_y, $gate_y - [lindex $ys end])}]
  lappend outside $distance
  puts $report [format "gate %s: %d registers, clock %.3f ns at the gate and %.3f ns at the registers,\
    %.0f um outside their box" $name [llength $pins] [rise_arrival [get_pins $name/CLK]] \
    [mean_arrival $pins] $distance]
}
foreach clock {clk smp_clk} pad {u_pad_clk u_pad_smp_clk} {
  set gated_pins {}
  set ungated_pins {}
  set clock_gates {}
  foreach pin [clock_sinks [get_nets -of_objects [get_pins $pad/p2c]] registers] {
    set pin_name [get_full_name $pin]
    if {[dict exists $gated $pin_name]} {
      lappend gated_pins $pin
      dict set clock_gates [dict get $gated $pin_name] 1
    } else {
      lappend ungated_pins $pin
    }
  }
  if {[llength $gated_pins] == 0} {
    continue
  }
  set line [format "%s gates: %d, %d registers below them at a mean %.3f ns, %d ungated at %.3f ns" \
    $clock [dict size $clock_gates] [llength $gated_pins] [mean_arrival $gated_pins] \
    [llength $ungated_pins] [mean_arrival $ungated_pins]]
  puts $report $line
  puts "cts: $line"
}
if {[llength $gates] > 0} {
  set line [format "gates: worst %.0f um outside the box of their registers" \
    [tcl::mathfunc::max {*}$outside]]
  puts $report $line
  puts "cts: $line"
}

set sample_root [get_nets -of_objects [get_pins u_pad_smp_clk/p2c]]
set sample_mean [mean_arrival [clock_sinks $sample_root registers]]
set capture_cells [get_fanout -from [get_ports {smp_data[*] smp_tag[*]}] -endpoints_only \
  -only_cells]
report_port_registers $report "sample capture" [get_pins -of_objects $capture_cells \
  -filter "is_clock"] $sample_mean
close $report

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
