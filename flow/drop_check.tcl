# Courser-CSD drop limits

lassign $argv limit_pct scale
set files [lrange $argv 2 end]
if {![string is double -strict $limit_pct] || ![string is double -strict $scale] || $files eq ""} {
  puts "usage: drop_check.tcl LIMIT_PCT SCALE RESULT..."
  exit 2
}
set scaled_limit_pct [expr {$limit_pct * $scale}]

# Read each result
set cases {}
foreach file $files {
  set stream [open $file]
  array unset figure
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 2} {
      puts "FAIL unreadable line in $file: $line"
      exit 1
    }
    set figure([lindex $line 0]) [lindex $line 1]
  }
  close $stream
  foreach key {workload corner power_mw vdd_drop_pct vss_drop_pct vdd_worst vss_worst} {
    if {![info exists figure($key)]} {
      puts "FAIL $file has no $key"
      exit 1
    }
  }
  set name "$figure(workload),$figure(corner)"
  if {$name in $cases} {
    puts "FAIL $figure(workload) at $figure(corner) is given twice"
    exit 1
  }
  lappend cases $name
  foreach key {workload corner power_mw vdd_drop_pct vss_drop_pct vdd_worst vss_worst} {
    set result($name,$key) $figure($key)
  }
}

# Give a worst pin as NAME at (X, Y) um
proc place {text} {
  regsub {_at_([-0-9.]+)_([-0-9.]+)_um$} $text { at (\1, \2) um} text
  return $text
}

# Hold each workload to the limit
set failed 0
puts [format "%-8s %-6s %10s %8s %8s" workload corner power_mW VDD_% VSS_%]
foreach name $cases {
  puts [format "%-8s %-6s %10.2f %8.3f %8.3f" $result($name,workload) $result($name,corner) \
    $result($name,power_mw) $result($name,vdd_drop_pct) $result($name,vss_drop_pct)]
  puts "    worst VDD pin [place $result($name,vdd_worst)], worst VSS pin [place $result($name,vss_worst)]"
}
foreach name $cases {
  foreach rail {vdd vss} {
    set drop $result($name,${rail}_drop_pct)
    set verdict [expr {$drop <= $limit_pct ? "PASS" : "FAIL"}]
    puts [format "%s %s at %s %s drop %.3f%% against %.2f%%" $verdict $result($name,workload) \
      $result($name,corner) [string toupper $rail] $drop $limit_pct]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
  }
}

# Hold the heavier of shift and functional at the scaled load, at each corner
# The grid is linear and its sources ideal, so the drop grows exactly with the load.
set corners [lsort -unique [lmap name $cases {set result($name,corner)}]]
foreach corner $corners {
  set heavier ""
  foreach workload {shift func} {
    set name "$workload,$corner"
    if {$name ni $cases} {
      puts "NOTE no $workload workload at $corner"
      continue
    }
    if {$heavier eq "" || $result($name,power_mw) > $result($heavier,power_mw)} {
      set heavier $name
    }
  }
  if {$heavier eq ""} {
    puts "FAIL neither shift nor functional workload at $corner"
    set failed 1
    continue
  }
  foreach rail {vdd vss} {
    set drop [expr {$scale * $result($heavier,${rail}_drop_pct)}]
    set verdict [expr {$drop <= $scaled_limit_pct ? "PASS" : "FAIL"}]
    puts [format "%s %s at %s, %.2f times its load, %s drop %.3f%% against %.2f%%" $verdict \
      $result($heavier,workload) $corner $scale [string toupper $rail] $drop $scaled_limit_pct]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
  }
}
exit $failed
