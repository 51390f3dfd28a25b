# Courser-CSD hold repair on the routed layout
#
# Hold repair ahead of routing keeps HOLD_SLACK_MARGIN in hand on estimated wires. Once routed, the
# clock trees of the gated layout come out longer than estimated, and the paths from the scan
# inputs into the first flop of each chain, which have no logic to spare, fell short: the
# sign-off read scan_in[3] into chain 3 at -0.017 ns in shift mode at the fast corner. This stage
# reads the routed database, extracts its wires, and puts delay cells ahead of each endpoint whose
# hold slack lies below ROUTED_HOLD_MARGIN, as long as its setup slack keeps SETUP_SLACK_MARGIN.
# The same paths can come out of routing short of setup instead, behind the delay cells that hold
# repair put in ahead of routing (scan_in[2] into chain 2 at -0.049 ns), so each endpoint below
# SETUP_SLACK_MARGIN then has its largest delay cells taken down a size while its hold stays above
# ROUTED_HOLD_MARGIN. The stage then routes the changed cells' nets, fills the rows again and
# reports every repaired endpoint on the wires extracted once more.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] route_lib.tcl]

set margin $::env(ROUTED_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set cells $::env(ROUTED_HOLD_CELLS)
set most_cells $::env(ROUTED_HOLD_MOST_CELLS)

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_wires_without_ports 5_4_hold.spef route_hold

# Find the endpoints below the margin, worst first
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
  -endpoint_path_count 1 -sort_by_slack]
puts [format "route_hold: %d endpoints below %.3f ns of hold slack" [llength $ends] $margin]
set endpoints {}
foreach end $ends {
  lappend endpoints [get_full_name [get_property $end endpoint]]
}

# Put delay cells ahead of each endpoint
set before [cell_places]
set repaired {}
foreach name $endpoints {
  if {[repair_hold_at $name $margin $setup_margin $cells $most_cells route_hold]} {
    lappend repaired $name
  }
}

# Trade hold for setup behind delay cells
set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 \
  -endpoint_path_count 1 -sort_by_slack]
puts [format "route_hold: %d endpoints below %.3f ns of setup slack" [llength $ends] $setup_margin]
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  if {[llength [get_pins -quiet $name]] && [trim_setup_at $name $margin $setup_margin $cells route_hold]} {
    lappend repaired $name
  }
}

# Repair setup on the extracted wires
# Repair ahead of routing times wires from their global routes, and a long net behind a small
# gate came out of routing with a slew of 1.6 ns and 0.5 ns short of setup in a lane. Buffering
# and sizing on the extracted wires mends such nets; the changed nets are routed again below.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -verbose

# Place the new cells and route their nets
route_new_cells $before {} route_hold 5_4_hold_drc.rpt

# Report the repaired endpoints on the wires extracted again
read_wires_without_ports 5_4_hold.spef route_hold
report_repaired $repaired route_hold
orfs_write_db $::env(RESULTS_DIR)/5_4_hold.odb
