# Courser-CSD procedures shared by the repairs on the routed layout

# Extract the routed wires into RESULTS_DIR and read them at every corner
proc extract_wires {spef_name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file [file join $::env(RESULTS_DIR) $spef_name]
  write_spef $spef_file
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef_file
  }
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Collect the nets of every cell that is new, resized or moved
proc touched_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Route the touched nets again, with nets whose pins were moved by name
# Their old wires no longer match their pins, so they are taken out before the incremental
# global route and the detailed route, which leaves every other wire in place.
proc route_again {before rewired} {
  set block [ord::get_db_block]
  if {[dict size [touched_nets $before]] == 0 && [llength $rewired] == 0} {
    puts "route_repair: no cell changed"
    return
  }
  global_route -start_incremental
  detailed_placement
  global_connect
  set nets [touched_nets $before]
  foreach name $rewired {
    dict set nets $name [$block findNet $name]
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "route_repair: routing [dict size $nets] touched nets again"
  detailed_route {*}$::all_args
}
