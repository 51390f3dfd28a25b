# Courser-CSD spare reach, cell list

source [file join [file dirname [info script]] spare_layout.tcl]

# Read the layout
if {[catch {read_spare_layout} block]} {
  puts "spare_reach: FAIL inputs: $block"
  exit 1
}
if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) eq ""} {
  puts "spare_reach: FAIL inputs: SPARE_CELLS is not set"
  exit 1
}
puts "spare_reach: read $::env(SPARE_DEF)"

# Find the clock trees
# The clock tree is taken from the connections rather than from cell names, so the buffers that
# the flow's own clock hooks put in are left out as well.
set tree [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match *CLK* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  } elseif {[regexp {^sg13g2_(s?df|s?lgcp)} $master_name]} {
    set pins [list [$inst findITerm CLK]]
  } elseif {[regexp {^sg13g2_dl[hl]} $master_name]} {
    set pins [concat [$inst findITerm GATE] [$inst findITerm GATE_N]]
    set pins [lsearch -all -inline -not -exact $pins NULL]
  } else {
    continue
  }
  foreach iterm $pins {
    lassign [trace_back $iterm 1] source pin - - passed
    foreach cell $passed {
      dict set tree [$cell getName] 1
    }
    if {[regexp {^sg13g2_s?df} $master_name]} {
      if {[regexp {^u_pad_(.+)$} $source -> clock] && $pin eq "p2c"} {
        dict set clock_of [$inst getName] $clock
      } else {
        dict set clock_of [$inst getName] other
      }
    }
  }
}

# Sort the cells
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set left_out [dict create spare 0 tie 0 fill_decap 0 antenna 0 tap 0 clock_tree 0 clock_gate 0 not_standard_cell 0]
set stream [open $::env(SPARE_CELLS) w]
puts $stream "source\t$::env(SPARE_DEF)"
set logic 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[string match spare_* $name]} {
    set parts [spare_name $name]
    if {$parts eq ""} {
      puts "spare_reach: FAIL $name is off the pattern spare_<island>_<type>_<n>"
      exit 1
    }
    lassign $parts island spare_type
    set clock ""
    if {$spare_type eq "dff"} {
      set clock [lindex [spare_clock $inst] 0]
    }
    set box [$inst getBBox]
    puts $stream [join [list spare $name $island $spare_type $clock {*}[centre $inst] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    dict incr left_out spare
  } elseif {![string match CORE* $type]} {
    dict incr left_out not_standard_cell
  } elseif {[string match sg13g2_tie* $master_name]} {
    dict incr left_out tie
  } elseif {$type eq "CORE_SPACER"} {
    dict incr left_out fill_decap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    dict incr left_out antenna
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr left_out tap
  } elseif {[regexp {^sg13g2_s?lgcp_} $master_name]} {
    dict incr left_out clock_gate
  } elseif {[dict exists $tree $name]} {
    dict incr left_out clock_tree
  } else {
    set plain [string map {\\ {}} $name]
    set levels [split $plain .]
    if {[llength $levels] >= 3} {
      set unit [join [lrange $levels 0 1] .]
    } elseif {[llength $levels] == 2} {
      set unit [lindex $levels 0]
    } else {
      set unit (top)
    }
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : ""}]
    puts $stream [join [list cell $plain $master_name $unit $clock {*}[centre $inst]] \t]
    incr logic
  }
}
dict for {class count} $left_out {
  puts $stream "left_out\t$class\t$count"
}
close $stream
puts "spare_reach: $logic logic cells, left out: [join [lmap {class count} $left_out {list $class $count}] {, }]"
puts "spare_reach: written to $::env(SPARE_CELLS)"
