# Courser-CSD clock arrival check

# Read the slow corner and the routed chip
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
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

# Report insertion delay and skew of every clock at its registers
# The SRAMs are left out here, since their pins lead the registers on purpose.
set report [open $::env(CLOCK_REPORT) w]
foreach clock {clk smp_clk tck} {
  set pins [register_clock_pins $clock]
  result ${clock}_registers [expr {[llength $pins] > 0}] "[llength $pins] register clock pins"
  if {[llength $pins] == 0} continue
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  lassign [arrival_stats $pins $half_period] first mean last
  set ::clock_mean($clock) $mean
  set line [format "%s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock [llength $pins] $first $last $mean [expr {$last - $first}]]
  puts $report $line
  puts "clock_check: $line"
}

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
