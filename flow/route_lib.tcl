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

# Read the extracted wires without the wires of the ports
# The extraction counts the metal of each bond pad and pad pin as wire of the net from the port to
# its pad, about 1.8 pF, which the sign-off's extraction leaves out. The driving cell of every
# input then takes 1.5 ns at the fast corner, and setup from the scan inputs reads 6 ns short.
# Those nets are dropped from a copy of the parasitics before it is read.
proc read_wires_without_ports {spef_name stage} {
  set port_nets [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict set port_nets [$net getName] 1
    }
  }
  set dropped [extract_wires $spef_name [dict keys $port_nets]]
  puts "$stage: read the extracted wires without the $dropped nets of the ports"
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

# Put delay cells ahead of one endpoint, and return 0 where it is a port
# Each new cell is tried from the smallest of the cells given up, and the first that lifts hold
# to the margin is kept; where even the largest falls short, it is kept and another cell goes
# ahead of the pin, up to most_cells. A cell that takes setup below its margin is taken out
# again, and the endpoint is reported as bound by setup.
proc repair_hold_at {name margin setup_margin cells most_cells stage} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pin [get_pins $name]
  if {[llength $pin] == 0} {
    puts "$stage: $name is a port, left as it is"
    return 0
  }
  set hold [end_slack $pin min]
  set setup [end_slack $pin max]
  set start $hold
  set added {}
  set reason "met"
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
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
  puts [format "%s: %s hold %.3f -> %.3f ns, setup %s ns, %s; %s" $stage $name $start $hold \
    [expr {$setup eq "none" ? "none" : [format %.3f $setup]}] \
    [expr {[llength $added] ? [join $added ", "] : "no cell"}] $reason]
  return 1
}

# Place the cells that are not in before and route what changed
# Every cell that was there stays where it is, and the fill cells make room for the new ones.
# remove_fillers would take the decap cells out as well, so only FILL_CELLS are removed. They are
# placed again afterwards, and keep their names wherever their gap did not change.
proc route_new_cells {before rewired stage drc_report} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set ::all_args [list -output_drc [file join $::env(REPORTS_DIR) $drc_report] -verbose 1]
  route_again $before $rewired $stage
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
      error "$stage: antenna violations remain after the repair's routing"
    }
  }
}

# Report the repaired endpoints and the worst slack of each check
proc report_repaired {repaired stage} {
  foreach name $repaired {
    set pin [get_pins $name]
    set setup [end_slack $pin max]
    puts [format "%s: %s on the new wires: hold %.3f ns, setup %s ns" $stage $name \
      [end_slack $pin min] [expr {$setup eq "none" ? "none" : [format %.3f $setup]}]]
  }
  foreach delay {min max} check {hold setup} {
    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    puts [format "%s: worst %s slack %.3f ns at %s" $stage $check \
      [get_property [lindex $worst 0] slack] [get_full_name [get_property [lindex $worst 0] endpoint]]]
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

# Take a delay cell out, keeping what is needed to put it back
proc take_out_for_trial {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set kept [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
    [[$inst findITerm A] getNet] [[[$inst findITerm X] getNet] getName] $loads]
  take_out $inst
  return $kept
}

# Put a delay cell back where take_out_for_trial took it from
proc put_back {kept} {
  lassign $kept name master location orient in_net out_name loads
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block $out_name]
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
}

# Trade hold slack for setup at an endpoint behind delay cells
# The scan inputs' first flops lie between a setup bound of one core clock period less the input
# delay and a hold check against the full clock tree at the fast corner, and delay cells slow by
# about 2.8 times more at the slow corner than at the fast one. Hold repair ahead of routing can
# leave such a path short of setup. Each step takes the largest delay cell on the worst setup
# path one size down, or takes the smallest out, and is undone if hold would fall below its
# margin.
proc trim_setup_at {name hold_margin setup_margin cells stage} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set pin [get_pins $name]
  set setup [end_slack $pin max]
  set hold [end_slack $pin min]
  set start $setup
  set changed {}
  set reason "met"
  while {$setup < $setup_margin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 \
      -endpoint_path_count 1] 0]
    set candidates {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        continue
      }
      set size [lsearch -exact $cells [[$inst getMaster] getName]]
      if {$size >= 0 && [lsearch -index 1 -exact $candidates $inst] < 0} {
        lappend candidates [list $size $inst]
      }
    }
    set stepped 0
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
      lassign $candidate size inst
      set old [[$inst getMaster] getName]
      if {$size == 0} {
        set cell_name [$inst getName]
        set kept [take_out_for_trial $inst]
        set trial_hold [end_slack $pin min]
        if {$trial_hold < $hold_margin} {
          put_back $kept
          continue
        }
        lappend changed "$cell_name $old taken out"
        set hold $trial_hold
        set setup [end_slack $pin max]
        set stepped 1
        break
      }
      $inst swapMaster [$db findMaster [lindex $cells [expr {$size - 1}]]]
      set trial_hold [end_slack $pin min]
      if {$trial_hold < $hold_margin} {
        $inst swapMaster [$db findMaster $old]
        continue
      }
      lappend changed "[$inst getName] $old to [[$inst getMaster] getName]"
      set hold $trial_hold
      set setup [end_slack $pin max]
      set stepped 1
      break
    }
    if {!$stepped} {
      set reason "bound by hold"
      break
    }
  }
  puts [format "%s: %s setup %.3f -> %.3f ns, hold %.3f ns, %s; %s" $stage $name $start $setup $hold \
    [expr {[llength $changed] ? [join $changed ", "] : "no cell"}] $reason]
  return [llength $changed]
}
