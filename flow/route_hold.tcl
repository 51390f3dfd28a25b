# Courser-CSD hold repair on the routed layout
#
# Hold repair ahead of routing keeps HOLD_SLACK_MARGIN in hand on estimated wires. Once routed, the
# clock trees of the gated layout come out longer than estimated, and the paths from the scan
# inputs into the first flop of each chain, which have no logic to spare, fell short: the
# sign-off read scan_in[3] into chain 3 at -0.017 ns in shift mode at the fast corner. This stage
# reads the routed database, extracts its wires, and puts delay cells ahead of each endpoint whose
# hold slack lies below ROUTED_HOLD_MARGIN, as long as its setup slack keeps SETUP_SLACK_MARGIN.
# It then routes the new cells' nets, fills the rows again and reports every repaired endpoint on
# the wires extracted once more.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] route_lib.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ROUTED_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set cells $::env(ROUTED_HOLD_CELLS)
set most_cells $::env(ROUTED_HOLD_MOST_CELLS)

# Read the extracted wires without the wires of the ports
# The extraction counts the metal of each bond pad and pad pin as wire of the net from the port to
# its pad, about 1.8 pF, which the sign-off's extraction leaves out. The driving cell of every
# input then takes 1.5 ns at the fast corner, and setup from the scan inputs reads 6 ns short.
# Those nets are dropped from a copy of the parasitics before it is read.
proc read_wires_without_ports {spef_name} {
  set port_nets [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict set port_nets [$net getName] 1
    }
  }
  set dropped [extract_wires $spef_name [dict keys $port_nets]]
  puts "route_hold: read the extracted wires without the $dropped nets of the ports"
}

# Worst slack of one check at a pin, or "none" where no path ends there
proc end_slack {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

# Take a delay cell out again and give its loads back to the net ahead of it
proc take_out {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_wires_without_ports 5_4_hold.spef

# Find the endpoints below the margin, worst first
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
  -endpoint_path_count 1 -sort_by_slack]
puts [format "route_hold: %d endpoints below %.3f ns of hold slack" [llength $ends] $margin]
set endpoints {}
foreach end $ends {
  lappend endpoints [get_full_name [get_property $end endpoint]]
}

# Put delay cells ahead of each endpoint
# Each new cell is tried from the smallest of ROUTED_HOLD_CELLS up, and the first that lifts hold
# to the margin is kept; where even the largest falls short, it is kept and another cell goes
# ahead of the pin, up to ROUTED_HOLD_MOST_CELLS. A cell that takes setup below its margin is
# taken out again, and the endpoint is reported as bound by setup.
set before [cell_places]
set dbu [$block getDbUnitsPerMicron]
set repaired {}
foreach name $endpoints {
  set pin [get_pins $name]
  if {[llength $pin] == 0} {
    puts "route_hold: $name is a port, left as it is"
    continue
  }
  set hold [end_slack $pin min]
  set setup [end_slack $pin max]
  set start $hold
  set added {}
  set reason "met"
  set location [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  while {$hold < $margin} {
    if {[llength $added] == $most_cells} {
      set reason "short after $most_cells cells"
      break
    }
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location [list $x $y] \
      -buffer_name hold_routed -net_name hold_routed_net]
    set inst [$block findInst [get_full_name $inst]]
    foreach cell $cells {
      $inst swapMaster [$db findMaster $cell]
      set hold [end_slack $pin min]
      if {$hold >= $margin} {
        break
      }
    }
    set setup [end_slack $pin max]
    while {$setup ne "none" && $setup < $setup_margin} {
      set smaller [lsearch -exact $cells [[$inst getMaster] getName]]
      if {$smaller == 0} {
        take_out $inst
        set inst ""
        set setup [end_slack $pin max]
        break
      }
      $inst swapMaster [$db findMaster [lindex $cells [expr {$smaller - 1}]]]
      set setup [end_slack $pin max]
    }
    set hold [end_slack $pin min]
    if {$inst eq ""} {
      set reason "bound by setup"
      break
    }
    lappend added "[$inst getName] [[$inst getMaster] getName]"
    if {$setup ne "none" && $setup < $setup_margin + 0.001} {
      set reason "bound by setup"
      break
    }
  }
  lappend repaired $name
  puts [format "route_hold: %s hold %.3f -> %.3f ns, setup %s ns, %s; %s" $name $start $hold \
    [expr {$setup eq "none" ? "none" : [format %.3f $setup]}] \
    [expr {[llength $added] ? [join $added ", "] : "no cell"}] $reason]
}

# Place the new cells and route their nets
# Every cell that was there stays where it is, and the fill cells make room for the new ones.
# remove_fillers would take the decap cells out as well, so only FILL_CELLS are removed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_4_hold_drc.rpt -verbose 1]
route_again $before {} route_hold
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$::all_args
  if {[check_antennas]} {
    error "route_hold: antenna violations remain after the repair's routing"
  }
}

# Report the repaired endpoints on the wires extracted again
read_wires_without_ports 5_4_hold.spef
foreach name $repaired {
  set pin [get_pins $name]
  set setup [end_slack $pin max]
  puts [format "route_hold: %s on the new wires: hold %.3f ns, setup %s ns" $name \
    [end_slack $pin min] [expr {$setup eq "none" ? "none" : [format %.3f $setup]}]]
}
foreach delay {min max} check {hold setup} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  puts [format "route_hold: worst %s slack %.3f ns at %s" $check \
    [get_property [lindex $worst 0] slack] [get_full_name [get_property [lindex $worst 0] endpoint]]]
}
orfs_write_db $::env(RESULTS_DIR)/5_4_hold.odb
