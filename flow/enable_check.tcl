# Courser-CSD clock gate enable timing

# Read the corner and the routed chip
set read_prefix ENABLE
source [file join [file dirname [info script]] read_routed.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(ENABLE_CORNER)
set report [open $::env(ENABLE_REPORT) w]

# Find the gates' enables
set gates [get_cells -quiet -filter "ref_name=~sg13g2_slgcp_*" *]
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name==GATE"]
puts "enable_check: $mode $corner, [llength $gates] clock gates, [llength $enables] enables"
if {[llength $enables] == 0 || [llength $enables] != [llength $gates]} {
  close $report
  file delete $::env(ENABLE_REPORT)
  error "enable_check: [llength $gates] clock gates but [llength $enables] enable pins"
}

# Report the worst setup and hold slack at the enables
# Every enable must be timed: one without a path would pass unseen. An enable can end paths of
# several clocks, as in shift, where all clocks share one period.
foreach check {setup hold} delay {max min} {
  set ends [find_timing_paths -to $enables -path_delay $delay -group_path_count [llength $enables] \
    -endpoint_path_count 1 -sort_by_slack]
  set timed [dict create]
  foreach end $ends {
    dict set timed [get_full_name [get_property $end endpoint]] 1
  }
  if {[dict size $timed] != [llength $enables]} {
    close $report
    file delete $::env(ENABLE_REPORT)
    error "enable_check: $check is timed at [dict size $timed] of [llength $enables] enables"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set line [format "%s %s %s: %d enables, worst slack %.3f ns at %s" $check $mode $corner \
    [dict size $timed] $slack $endpoint]
  puts $report $line
  puts "enable_check: $line"
}
close $report

# Print the worst paths for reading
foreach delay {max min} {
  report_checks -to $enables -path_delay $delay -fields {slew cap fanout} -digits 3
}
