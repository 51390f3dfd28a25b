# Courser-CSD functional ECO: repair what the change breaks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_route.odb 7_0_start.sdc
source [file join [file dirname [info script]] route_lib.tcl]

set block [ord::get_db_block]
set margin $::env(ROUTED_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set cells $::env(ROUTED_HOLD_CELLS)
set most_cells $::env(ROUTED_HOLD_MOST_CELLS)

# Read the new cells and collect their nets
# The nets include every existing net that gained a load, such as the BIST controller's active
# flag on its way to the SRAMs, so a path that only passes such a net is reached too.
set new_cells [dict create]
set changed_nets [dict create]
set in [open $::env(ECO_CHANGES) r]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set new_cells [lindex $line 1] 1
    foreach iterm [[$block findInst [lindex $line 1]] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
close $in

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_wires_without_ports 7_3_repair.spef eco_repair

# Find the endpoints whose worst path passes a new cell or a net of one
# Endpoints below the margin that the change does not reach stay as release 1.1 left them.
proc through_change {path new_cells changed_nets} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [dict exists $new_cells [get_full_name $cell]]} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [dict exists $changed_nets [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

set endpoints {}
foreach delay {min max} slack_limit [list $margin $setup_margin] check {hold setup} {
  set ends [find_timing_paths -path_delay $delay -slack_max $slack_limit -group_path_count 10000 \
    -endpoint_path_count 1 -sort_by_slack]
  set reached 0
  foreach end $ends {
    if {[through_change $end $new_cells $changed_nets]} {
      incr reached
      set name [get_full_name [get_property $end endpoint]]
      puts [format "eco_repair: %s %.3f ns at %s, through the change" $check [get_property $end slack] $name]
      if {$check eq "hold"} {
        lappend endpoints $name
      }
    }
  }
  puts [format "eco_repair: %d endpoints below %.3f ns of %s slack, %d of them through the change" \
    [llength $ends] $slack_limit $check $reached]
}

# Put delay cells ahead of the change's hold endpoints, and route them
set before [cell_places]
set repaired {}
foreach name $endpoints {
  if {[repair_hold_at $name $margin $setup_margin $cells $most_cells eco_repair]} {
    lappend repaired $name
  }
}
if {[dict size [touched_nets $before]] > 0} {
  route_new_cells $before {} eco_repair 7_3_repair_drc.rpt
  read_wires_without_ports 7_3_repair.spef eco_repair
} else {
  puts "eco_repair: no endpoint of the change needs a cell"
}
report_repaired $repaired eco_repair
orfs_write_db $::env(RESULTS_DIR)/7_3_repair.odb
