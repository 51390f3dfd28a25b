# Courser-CSD functional ECO: place and route the new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_patch.odb 7_0_start.sdc
source [file join [file dirname [info script]] route_lib.tcl]

set block [ord::get_db_block]

# Read the patch's changes
set new_cells {}
set rewired {}
set in [open $::env(ECO_CHANGES) r]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    added { lappend new_cells [lindex $line 1] }
    rewired { lappend rewired [lindex $line 1] }
  }
}
close $in
if {[llength $new_cells] == 0} {
  error "eco_route: $::env(ECO_CHANGES) names no new cell"
}

# Route every net of the new cells, as well as those that lost a load
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend rewired [$net getName]
    }
  }
}
set rewired [lsort -unique $rewired]

# Legalize the new cells among the locked start cells, and route
set places [cell_places]
set before [dict remove $places {*}$new_cells]
route_new_cells $before $rewired eco_route 7_2_route_drc.rpt

# Report how far legalization moved the new cells
set dbu [$block getDbUnitsPerMicron]
set moved 0.0
foreach name $new_cells {
  lassign [dict get $places $name] master location
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set moved [expr {max($moved, $distance)}]
}
puts [format "eco_route: %d new cells legalized, moved %.1f um at most" [llength $new_cells] $moved]

orfs_write_db $::env(RESULTS_DIR)/7_2_route.odb
