# Courser-CSD metal-only fix

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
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

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_metal: no cell $name"
  }
  return $inst
}

proc find_or_make_net {block name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  puts "eco_metal: new net $name"
  return [odb::dbNet_create $block $name]
}

# Move each pin of the fix to its net
global_route -start_incremental
set touched [dict create]
set held {}
set moved 0
set handle [open $::env(ECO_CONNECTIONS)]
while {[gets $handle line] >= 0} {
  lassign $line inst_name pin net_name
  set inst [find_inst $block $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_metal: $inst_name has no pin $pin"
  }
  # Spares and their tie nets are kept from the repairs in the base, so the hold is lifted here
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [find_or_make_net $block $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] $net
  incr moved
}
close $handle
foreach inst [lsort -unique $held] {
  $inst setDoNotTouch 1
}
puts "eco_metal: $moved pins connected, [dict size $touched] nets touched"

# Route the touched nets again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 7_1_metal_drc.rpt] -verbose 1

# Stop if a net is left open or a cell changed
dict for {name net} $touched {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco_metal: $name was not routed"
  }
}
if {[cell_list $block] ne $before} {
  error "eco_metal: the routing changed a cell"
}
puts "eco_metal: [llength $before] cells unchanged"

# Report antennas on the new wires
set antennas [check_antennas]
puts "eco_metal: $antennas antenna violations"
orfs_write_db $::env(RESULTS_DIR)/7_1_metal.odb
