# Courser-CSD clock sinks, branches and latency

# Take a register's clock latency from the edge that clocks it
# A falling-edge register is a rising-edge cell behind an inverter, so its pin rises on the
# clock's falling edge at half the period. Every latency is below half the period.
proc clock_latency {pin half_period} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_latency: no arrival at [get_full_name $pin]"
  }
  if {$arrival >= $half_period} {
    set arrival [expr {$arrival - $half_period}]
  }
  return $arrival
}

# Collect the clock pins of a clock's registers, without the SRAMs and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match RM_IHPSG13_* $master] && ![string match sg13g2_slgcp_* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Collect the sinks below a clock net
# Buffers, inverters and delay cells are passed, and a clock gate is entered at CLK and left at
# GCLK, so the registers below the gates are found too. Every other load is a sink: kind srams
# keeps the SRAM clock pins, registers keeps the rest, and all keeps both. The nets are taken in
# breadth-first order, and the sinks come back in that order.
proc clock_sinks {net {kind all}} {
  if {$kind ni {all registers srams}} {
    error "clock_sinks: unknown kind $kind"
  }
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[string match sg13g2_slgcp_* $master]} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          error "clock_sinks: [get_full_name $net] reaches the enable of [get_full_name $pin]"
        }
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        set is_sram [string match RM_IHPSG13_* $master]
        if {$kind eq "all" || ($kind eq "srams") == $is_sram} {
          lappend sinks $pin
        }
        continue
      }
      if {$next ne ""} {
        lappend queue $next
      }
    }
  }
  return $sinks
}

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc is_tree_cell {cell} {
  return [regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]
}

# List the nets from a sink's net up to the root, each with its driver and polarity
# Names are kept rather than objects, because the buffers of a branch that loses its last load
# are removed on the way. The tree uses inverters, so a net whose polarity is not the sink's
# carries the other edge and is never used.
proc branch_above {net} {
  set branch {}
  set inverted 0
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    lappend branch [list [get_full_name $net] [get_full_name $driver] $inverted]
    set cell [get_cells -of_objects $driver]
    if {![is_tree_cell $cell]} {
      break
    }
    if {[string match sg13g2_inv_* [get_property $cell ref_name]]} {
      set inverted [expr {!$inverted}]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return $branch
}

proc level_usable {branch level} {
  if {$level < 0 || $level >= [llength $branch] || [lindex $branch $level 2]} {
    return 0
  }
  set net [[ord::get_db_block] findNet [lindex $branch $level 0]]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] < 9}]
}

proc level_arrival {branch level} {
  return [rise_arrival [get_pins [lindex $branch $level 1]]]
}

# Hang a buffer's input on one level of a branch
# The buffer stands halfway between that level's driver and its own loads, which splits the long
# wire between the tree net and the buffer: the tree's other sinks see half of it, and the loads'
# edges stay sharp.
proc hang_buffer {buffer branch level} {
  set block [ord::get_db_block]
  lassign [lindex $branch $level] net_name driver_name
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [$block findNet $net_name]
  set driver [[sta::sta_to_db_pin [get_pins $driver_name]] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  $buffer setLocation [expr {int(($driver_x + $sum_x / $loads) / 2)}] \
    [expr {int(($driver_y + $sum_y / $loads) / 2)}]
  $buffer setPlacementStatus PLACED
}
