# Courser-CSD clock sinks and latency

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
