# Courser-CSD placed design

# Move each clock gate to its registers
# Global placement leaves a gate where its test enable and its enable pull it, up to 1.3 mm from
# the registers that it clocks. It is moved to their median, so that its enable path is repaired
# against a place among them. The tree step then moves it to a branch point of its own tree.
source [file join [file dirname [info script]] clock_latency.tcl]
set gate_count 0
foreach gate [get_cells -quiet -filter "ref_name=~sg13g2_slgcp_*" *] {
  set xs {}
  set ys {}
  foreach pin [clock_sinks [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] registers] {
    lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "placed: clock gate [get_full_name $gate] clocks no register"
  }
  set middle [expr {[llength $xs] / 2}]
  set inst [sta::sta_to_db_inst $gate]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
  incr gate_count
}
if {$gate_count > 0} {
  detailed_placement
}
puts "placed: $gate_count clock gates moved to their registers"

# Repair setup on the placed design
# The stock flow repairs setup only after the clock tree. Repairing here lets the placed timing
# show what the netlist reaches, and leaves the tree step less to do.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# Write the placed DEF, netlist and constraints at their fixed place
set placed_dir [file join $::env(WORK_HOME) placed]
file mkdir $placed_dir
write_def [file join $placed_dir courser_chip.def]
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70} \
  [file join $placed_dir courser_chip.v]
write_sdc [file join $placed_dir courser_chip.sdc]

# List the unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > [file join $::env(REPORTS_DIR) placed_unconstrained.rpt]

# Report timing at the slow corner
set report_file [file join $::env(REPORTS_DIR) placed_timing.rpt]
report_worst_slack -max -digits 3 > $report_file
report_tns -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end \
  -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  >> $report_file
report_design_area >> $report_file
puts "placed: DEF, netlist and timing written to $placed_dir and $report_file"
