# Courser-CSD procedures shared by the repairs on the routed layout

# Extract the routed wires into RESULTS_DIR and read them at every corner
# Nets named in drop_nets are left out of the file that is read, and the full extraction is
# deleted. Returns how many nets were left out.
proc extract_wires {spef_name {drop_nets {}}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file [file join $::env(RESULTS_DIR) $spef_name]
  set dropped 0
  if {[llength $drop_nets] == 0} {
    write_spef $spef_file
  } else {
    write_spef $spef_file.all
    set dropped [drop_spef_nets $spef_file.all $spef_file $drop_nets]
    file delete $spef_file.all
  }
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef_file
  }
  return $dropped
}

# Copy a SPEF file without the nets that are named, and fail where none of them was there
proc drop_spef_nets {in_file out_file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set in [open $in_file r]
  set out [open $out_file w]
  set indexes [dict create]
  set dropped 0
  set skipping 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      if {[dict exists $wanted [string map {\\ {}} $name]]} {
        dict set indexes "*$index" 1
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set skipping [dict exists $indexes $index]
      incr dropped $skipping
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && $line eq "*END"} {
      set skipping 0
    }
  }
  close $in
  close $out
  if {$dropped != [dict size $indexes] || $dropped == 0} {
    error "drop_spef_nets: dropped $dropped nets of [dict size $indexes] found"
  }
  return $dropped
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
proc route_again {before rewired {stage route_repair}} {
  set block [ord::get_db_block]
  if {[dict size [touched_nets $before]] == 0 && [llength $rewired] == 0} {
    puts "$stage: no cell changed"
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
  puts "$stage: routing [dict size $nets] touched nets again"
  detailed_route {*}$::all_args
}
