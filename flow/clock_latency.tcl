# Courser-CSD clock latency at register pins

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

# Collect the clock pins of a clock's registers, without the SRAMs
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
