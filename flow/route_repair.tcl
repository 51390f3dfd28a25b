# Courser-CSD repair after detailed routing

source [file join [file dirname [info script]] clock_latency.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

proc mean_latency {pins half_period} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_latency $pin $half_period]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Collect the SRAM clock pins that a buffer drives
# The tree step may hang a further buffer below an SRAM's clock buffer to bring it to its aim, so
# the pins are found below every buffer and delay cell of the branch. Measured at the first
# buffer's input instead, strip 4 and the report queue were judged at 0.40 ns and came out at
# 0.27 and 0.24 ns.
proc sram_clock_pins {buffer_name} {
  set pins [clock_sinks [get_nets -of_objects [get_pins $buffer_name/X]]]
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match RM_IHPSG13_* $master]} {
      error "route_repair: $buffer_name drives $master at [get_full_name $pin]"
    }
  }
  if {[llength $pins] == 0} {
    error "route_repair: $buffer_name reaches no SRAM clock pin"
  }
  return $pins
}

# Measure an SRAM's lead with each driver size, keeping every wire's extracted load
proc size_leads {buffer drivers} {
  set db [ord::get_db]
  set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
  set register_mean [mean_latency [register_clock_pins clk] $half_period]
  set pins [sram_clock_pins [$buffer getName]]
  set original [[$buffer getMaster] getName]
  set leads [dict create original $original]
  foreach driver $drivers {
    $buffer swapMaster [$db findMaster $driver]
    dict set leads $driver [list [expr {$register_mean - [mean_latency $pins $half_period]}] \
      [worst_slew $pins]]
  }
  $buffer swapMaster [$db findMaster $original]
  return $leads
}

# Extract the routed wires for both corners
# The global routes underestimate the load of some long nets by more than the margin kept at
# global routing, so slew and capacitance are checked again on the extracted wires.
define_process_corner -ext_model_index 0 X
extract_wires 5_2_route.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Raise the SRAMs whose clock leads too little
# The lead can also come out short once extracted: on the first layout with clock gates strip 0
# led by 0.27 ns here and by 0.21 ns at sign-off. No driver size makes that up, so the buffer is
# hung further up its branch, on the first level that switches early enough for the aim by the
# arrivals on the extracted tree, and its nets are routed and extracted again before the trims.
set lead_aim $::env(SRAM_CLOCK_LEAD)
set lead_band 0.05
set clock_slew 0.35
set drivers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set delays {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[string match sram_clock_*_buffer [$inst getName]]} {
    lappend sram_buffers $inst
  }
}
set before [cell_places]
set rewired {}
foreach buffer $sram_buffers {
  set name [$buffer getName]
  set leads [size_leads $buffer $drivers]
  lassign [dict get $leads [dict get $leads original]] lead slew
  set longest $lead
  foreach driver $drivers {
    lassign [dict get $leads $driver] driver_lead driver_slew
    if {$driver_slew <= max($clock_slew, $slew)} {
      set longest [expr {max($longest, $driver_lead)}]
    }
  }
  if {$longest >= $lead_aim - $lead_band} {
    continue
  }
  set tree_net [[$buffer findITerm A] getNet]
  set branch [branch_above [sta::db_net_to_sta $tree_net]]
  set start [level_arrival $branch 0]
  set level -1
  for {set next 1} {$next < [llength $branch]} {incr next} {
    if {![level_usable $branch $next]} {
      continue
    }
    set level $next
    set estimate [expr {$lead + $start - [level_arrival $branch $next]}]
    if {$estimate >= $lead_aim} {
      break
    }
  }
  if {$level < 0} {
    puts [format "route_repair: %s leads by %.3f ns, and no level above is free" $name $lead]
    continue
  }
  lappend rewired [$tree_net getName] [lindex $branch $level 0]
  hang_buffer $buffer $branch $level
  puts [format "route_repair: %s leads by %.3f ns at most, hung %d levels up for about %.3f ns" \
    $name $longest $level $estimate]
}
if {[llength $rewired] > 0} {
  route_again $before $rewired
  extract_wires 5_2_route.spef
}

# Note each cell's master and place
set before [cell_places]

# Repair capacitance on the extracted wires
# These rules give nominal wires, and sign-off reads the slow corner with maximum RC, about 11%
# above them, so 15% is kept in hand. Slew keeps no margin here: with one, the repair strung six
# more buffers along the raw reset that test mode uses as data, which then missed its bound by
# 1.5 ns. Timing is not repaired here, because these rules count the metal of each input pad's
# pin as 1.5 pF of wire.
repair_design -verbose -cap_margin 15

# Trim the SRAMs' clock lead on the extracted wires
# The tree step aims each SRAM's clock at SRAM_CLOCK_LEAD ahead of the registers' mean on the
# placement's wire estimate. The long wires from a buffer beside the tree's driver to the far
# strips come out slower once extracted, and strips 0 and 2 led by 0.56 ns against the plan's
# 0.3 to 0.5. An SRAM that leads by more than LEAD_BAND off the aim gets the driver size and, if it
# still leads too far, a delay cell ahead of its buffer, whichever lands nearest the aim without
# a clock slew above CLOCK_SLEW at its pins.
set options [dict create]
foreach buffer $sram_buffers {
  dict set options [$buffer getName] [size_leads $buffer $drivers]
}

# Put a delay cell ahead of every buffer that leads too far at each usable size
# A new cell changes the tree net's load, which drops that net's extracted wire, so the lead
# with a delay cell is the measured lead less the delay cell's own arc.
foreach buffer $sram_buffers {
  set name [$buffer getName]
  set original [dict get $options $name original]
  lassign [dict get $options $name $original] lead slew
  if {abs($lead - $lead_aim) <= $lead_band} {
    puts [format "route_repair: %s leads by %.3f ns, kept" $name $lead]
    continue
  }
  set usable {}
  set best [list $original "" $lead $slew]
  foreach driver $drivers {
    lassign [dict get $options $name $driver] driver_lead driver_slew
    if {$driver_slew > max($clock_slew, $slew)} {
      continue
    }
    lappend usable $driver
    if {abs($driver_lead - $lead_aim) < abs([lindex $best 2] - $lead_aim)} {
      set best [list $driver "" $driver_lead $driver_slew]
    }
  }
  if {[lindex $best 2] > $lead_aim + $lead_band} {
    set stem [string range $name 0 end-7]
    set delay [odb::dbInst_create $block [$db findMaster [lindex $delays 0]] ${stem}_delay]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${stem}_delayed]
    $delayed setSigType CLOCK
    set input [$buffer findITerm A]
    set tree_net [$input getNet]
    $input disconnect
    $input connect $delayed
    [$delay findITerm A] connect $tree_net
    [$delay findITerm X] connect $delayed
    foreach driver $usable {
      lassign [dict get $options $name $driver] driver_lead driver_slew
      $buffer swapMaster [$db findMaster $driver]
      foreach cell $delays {
        $delay swapMaster [$db findMaster $cell]
        set arc [expr {[get_property [get_pins [$delay getName]/X] arrival_max_rise] -
          [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
        set delayed_lead [expr {$driver_lead - $arc}]
        if {abs($delayed_lead - $lead_aim) < abs([lindex $best 2] - $lead_aim)} {
          set best [list $driver $cell $delayed_lead $driver_slew]
        }
      }
    }
    if {[lindex $best 1] eq ""} {
      [$delay findITerm A] disconnect
      $input disconnect
      $input connect $tree_net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
    } else {
      $delay swapMaster [$db findMaster [lindex $best 1]]
    }
  }
  lassign $best driver cell new_lead new_slew
  $buffer swapMaster [$db findMaster $driver]
  puts [format "route_repair: %s leads by %.3f ns, now %.3f ns as %s%s, slew %.3f ns" $name \
    $lead $new_lead $driver [expr {$cell eq "" ? "" : " behind $cell"}] $new_slew]
}

# Route the trimmed and repaired nets again
route_again $before {}

# Report the SRAM leads on the final wires
extract_wires 5_2_route.spef
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set register_mean [mean_latency [register_clock_pins clk] $half_period]
foreach buffer $sram_buffers {
  set lead [expr {$register_mean - [mean_latency [sram_clock_pins [$buffer getName]] $half_period]}]
  puts [format "route_repair: %s leads by %.3f ns on the final wires" [$buffer getName] $lead]
}
