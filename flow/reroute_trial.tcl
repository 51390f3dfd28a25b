# Courser-CSD one-net reroute

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Note the cells and their places
proc cell_list {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}
set before [cell_list $block]

# Give the net wider wires at wider spacing
# The router gives a net the same wires again when nothing around it has changed, so the net
# takes a rule of twice the width and spacing, as a fix that strengthens a net would, and its
# metal then differs from the release's.
set net [$block findNet $::env(TRIAL_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "reroute_trial: no routed net $::env(TRIAL_NET)"
}
set old_length [[$net getWire] getLength]
create_ndr -name reroute_trial -width *2 -spacing *2
assign_ndr -ndr reroute_trial -net $::env(TRIAL_NET)

# Take the net's wires out and route it again
global_route -start_incremental
odb::dbWire_destroy [$net getWire]
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) reroute_trial_drc.rpt] -verbose 1
if {[$net getWire] eq "NULL"} {
  error "reroute_trial: $::env(TRIAL_NET) was not routed again"
}
puts [format "reroute_trial: %s routed again, %.1f um before, %.1f um after" $::env(TRIAL_NET) \
  [ord::dbu_to_microns $old_length] [ord::dbu_to_microns [[$net getWire] getLength]]]

# Stop if any cell changed
if {[cell_list $block] ne $before} {
  error "reroute_trial: the routing changed a cell"
}
puts "reroute_trial: [llength $before] cells unchanged"
write_db $::env(RESULTS_DIR)/reroute_trial.odb
