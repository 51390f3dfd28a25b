# Courser-CSD functional ECO: patch the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set patch_file $::env(ECO_PATCH)
set report_file $::env(ECO_CHANGES)

# Read the patch
set cells {}
set cuts {}
set logic {}
set in [open $patch_file r]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    cell { lappend cells [lrange $line 1 end] }
    cut { lappend cuts [lrange $line 1 end] }
    combinational { set logic [lrange $line 1 end] }
    default { error "eco_patch: unknown line in $patch_file: $line" }
  }
}
close $in
if {[llength $cells] == 0 || [llength $cuts] == 0 || [llength $logic] == 0} {
  error "eco_patch: $patch_file holds [llength $cells] cells, [llength $cuts] cut pins and no logic cells"
}
puts "eco_patch: [llength $cells] cells and [llength $cuts] cut pins to apply"

# Find the net on a pin of the start database
proc leaf_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_patch: the start database has no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_patch: $inst_name/$pin_name has no net"
  }
  return [$iterm getNet]
}

proc source_net {words} {
  if {[lindex $words 0] eq "new"} {
    set name [lindex $words 1]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
  }
  return [leaf_net [lindex $words 1] [lindex $words 2]]
}

# Copy the cut's cells and their nets
set added {}
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_patch: $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  set rest [lrange $cell 2 end]
  while {[llength $rest]} {
    set pin [lindex $rest 0]
    if {[lindex $rest 1] eq "new"} {
      set words [lrange $rest 1 2]
      set rest [lrange $rest 3 end]
    } else {
      set words [lrange $rest 1 3]
      set rest [lrange $rest 4 end]
    }
    [$inst findITerm $pin] connect [source_net $words]
  }
  lappend added $inst
}

# Move each cut pin to its new logic
set old_nets {}
set rewired {}
foreach cut $cuts {
  lassign $cut inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net [lrange $cut 2 end]]
  lappend old_nets $old_net
  puts "eco_patch: $inst_name/$pin_name from [$old_net getName] to [[$iterm getNet] getName]"
}

# Remove the gates that are left without a load
# A net whose only loads are antenna diodes counts as unloaded, and its diodes go with it.
proc live_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set stack $old_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[live_loads $net] > 0} {
    lappend rewired [$net getName]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni $logic} {
    lappend rewired [$net getName]
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [lsearch -exact $stack $input] < 0} {
      lappend stack $input
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver} {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set kept {}
foreach name [lsort -unique $rewired] {
  if {[$block findNet $name] ne "NULL"} {
    lappend kept $name
  }
}
set rewired $kept
puts "eco_patch: [llength $removed] cells removed, [llength $rewired] nets lost a load"

# Place each new cell among the cells that it connects
# Every new cell starts at the centre of the start cells that it connects, and is then moved to
# the mean of its neighbours a few times, so that chains of new cells spread between their ends.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach inst $added {
  foreach other [neighbours $inst] {
    if {![dict exists $new_names [$other getName]]} {
      lassign [$other getLocation] x y
      set fixed_x [expr {$fixed_x + $x}]
      set fixed_y [expr {$fixed_y + $y}]
      incr fixed_count
    }
  }
}
set centre [list [expr {round($fixed_x / $fixed_count)}] [expr {round($fixed_y / $fixed_count)}]]
foreach inst $added {
  $inst setLocation {*}$centre
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

global_connect

# Write the changes
set out [open $report_file w]
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $out "removed $entry"
}
foreach name $rewired {
  puts $out "rewired $name"
}
close $out
puts "eco_patch: [llength $added] cells added around [expr {[lindex $centre 0] / [$block getDbUnitsPerMicron]}] um,\
  [expr {[lindex $centre 1] / [$block getDbUnitsPerMicron]}] um"
orfs_write_db $::env(RESULTS_DIR)/7_1_patch.odb
