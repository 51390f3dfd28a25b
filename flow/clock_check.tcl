# Courser-CSD clock arrival check

# Read the slow corner and the routed chip
set read_prefix CLOCK
source [file join [file dirname [info script]] read_routed.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]

set failures 0
proc result {name passed text} {
  global failures
  if {$passed} {
    puts "clock_check: PASS $name: $text"
  } else {
    puts "clock_check: FAIL $name: $text"
    incr failures
  }
}

# Sum up the clock latency at a list of clock pins
proc arrival_stats {pins half_period} {
  set values {}
  foreach pin $pins {
    lappend values [clock_latency $pin $half_period]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Find the registers below the clock gates
set gated [dict create]
foreach gate [get_cells -quiet -filter "ref_name=~sg13g2_slgcp_*" *] {
  set gate_name [get_full_name $gate]
  foreach pin [clock_sinks [get_nets -of_objects [get_pins $gate_name/GCLK]] registers] {
    dict set gated [get_full_name $pin] $gate_name
  }
}

# Report insertion delay and skew of every clock at its registers
# The SRAMs are left out here, since their pins lead the registers on purpose. Registers below a
# clock gate are counted with the rest and also apart.
set report [open $::env(CLOCK_REPORT) w]
foreach clock {clk smp_clk tck} {
  set pins [register_clock_pins $clock]
  result ${clock}_registers [expr {[llength $pins] > 0}] "[llength $pins] register clock pins"
  if {[llength $pins] == 0} continue
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set gated_pins {}
  set ungated_pins {}
  set gates [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $gated $name]} {
      lappend gated_pins $pin
      dict set gates [dict get $gated $name] 1
    } else {
      lappend ungated_pins $pin
    }
  }
  lassign [arrival_stats $pins $half_period] first mean last
  set ::clock_mean($clock) $mean
  set line [format "%s: %d registers, %d of them below %d clock gates, insertion delay %.3f to %.3f ns,\
    mean %.3f ns, skew %.3f ns" $clock [llength $pins] [llength $gated_pins] [dict size $gates] \
    $first $last $mean [expr {$last - $first}]]
  puts $report $line
  puts "clock_check: $line"
  foreach group {gated ungated} group_pins [list $gated_pins $ungated_pins] {
    if {[llength $group_pins] == 0} continue
    lassign [arrival_stats $group_pins $half_period] first mean last
    set line [format "%s %s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $clock $group [llength $group_pins] $first $last $mean [expr {$last - $first}]]
    puts $report $line
    puts "clock_check: $line"
  }
}

# Hold every gated register to its clock
# A register that the walk from a gate reaches but that no clock reaches in the timer would be
# missing from the figures above.
set clocked [dict create]
foreach clock {clk smp_clk tck} {
  foreach pin [register_clock_pins $clock] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked 0
dict for {name gate} $gated {
  if {![dict exists $clocked $name]} {
    incr unclocked
  }
}
result gated_registers [expr {$unclocked == 0}] \
  "[dict size $gated] registers below clock gates, $unclocked of them without a clock"

# Check the SRAMs' lead on the clk registers
# The plan clocks the SRAM pins 0.3 to 0.5 ns ahead of the registers' mean, for the read path
# of stage 1 and for hold into the SRAMs.
set lead_min $::env(SRAM_LEAD_MIN)
set lead_max $::env(SRAM_LEAD_MAX)
set srams [get_cells -filter "ref_name=~RM_IHPSG13_*" *]
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
result sram_count [expr {[llength $srams] == 11}] "[llength $srams] SRAMs"
foreach sram $srams {
  set pins [get_pins -of_objects $sram -filter "is_clock"]
  if {[llength $pins] == 0 || ![info exists ::clock_mean(clk)]} {
    result sram_lead/[get_full_name $sram] 0 "no clock pin or no clk mean"
    continue
  }
  lassign [arrival_stats $pins $half_period] first mean last
  set lead_low [expr {$::clock_mean(clk) - $last}]
  set lead_high [expr {$::clock_mean(clk) - $first}]
  set line [format "%s: %d clock pins at %.3f to %.3f ns, lead %.3f to %.3f ns" \
    [get_full_name $sram] [llength $pins] $first $last $lead_low $lead_high]
  puts $report $line
  result sram_lead/[get_full_name $sram] \
    [expr {$lead_low >= $lead_min && $lead_high <= $lead_max}] \
    [format "lead %.3f to %.3f ns, wanted %.2f to %.2f" $lead_low $lead_high $lead_min $lead_max]
}
close $report

if {$failures > 0} {
  puts "CLOCK FAIL: $failures checks failed"
  exit 1
}
puts "CLOCK PASS: every check passed"
