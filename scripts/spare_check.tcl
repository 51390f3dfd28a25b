# Courser-CSD spare check

source [file join [file dirname [info script]] spare_layout.tcl]

set passed 0
set failed 0
proc result {name ok count text {offenders {}}} {
  upvar #0 passed passed failed failed
  set line "$name: $text"
  if {$count ne ""} {
    set line "$name: $count $text"
  }
  if {[llength $offenders] > 0} {
    append line " ([join [lrange $offenders 0 4] {; }][expr {[llength $offenders] > 5 ? {; ...} : {}}])"
  }
  if {$ok} {
    puts "spare_check: PASS $line"
    incr passed
  } else {
    puts "spare_check: FAIL $line"
    incr failed
  }
}
proc finish {} {
  upvar #0 passed passed failed failed
  if {$failed > 0} {
    puts "SPARES FAIL: $failed of [expr {$passed + $failed}] rules failed"
    exit 1
  }
  puts "SPARES PASS: all $passed rules held"
  exit 0
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Read the layout
if {[catch {read_spare_layout} block]} {
  result inputs 0 "" $block
  finish
}
foreach name {SPARE_MAP SPARE_CHAINS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    result inputs 0 "" "$name is not set or cannot be read"
    finish
  }
}
puts "spare_check: layout $::env(SPARE_DEF)"
puts "spare_check: map $::env(SPARE_MAP), chains $::env(SPARE_CHAINS)"

# Read the map
set stream [open $::env(SPARE_MAP)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set map [dict create]
set unparsed {}
if {![string match "#*" [lindex $lines 0]] ||
    [lindex $lines 1] ne "instance,type,master,clock,island,x_um,y_um,orientation"} {
  lappend unparsed "the comment or header line is missing"
}
foreach line [lrange $lines 2 end] {
  set fields [split $line ,]
  if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 5]] ||
      ![string is double -strict [lindex $fields 6]] || [dict exists $map [lindex $fields 0]]} {
    lappend unparsed $line
    continue
  }
  dict set map [lindex $fields 0] $fields
}
result map_format [expr {[llength $unparsed] == 0}] [llength $unparsed] \
  "unparsed lines in the map, [dict size $map] rows read" $unparsed

# Read the chain map
# Names are compared without the database's escapes, which only one of the two reports keeps.
set stream [open $::env(SPARE_CHAINS)]
set lines {}
foreach line [split [string trimright [read $stream] \n] \n] {
  if {![string match "#*" $line]} {
    lappend lines $line
  }
}
close $stream
set chain_at [dict create]
set chain_of [dict create]
set unparsed {}
if {[lindex $lines 0] ne "chain,position,flop,clock,edge,lockup"} {
  lappend unparsed "the header line is missing"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  lassign $fields chain position flop clock edge lockup
  if {[llength $fields] != 6 || ![string is integer -strict $chain] ||
      ![string is integer -strict $position]} {
    lappend unparsed $line
    continue
  }
  dict set chain_at $chain,$position [list [plain $flop] [plain $lockup] $clock]
  dict set chain_of [plain $flop] [list $chain $position]
}
result chain_map_format [expr {[llength $unparsed] == 0 && [dict size $chain_of] > 0}] [llength $unparsed] \
  "unparsed lines in the chain map, [dict size $chain_of] flops read" $unparsed

# Collect the spares
set spares [dict create]
set bad_names {}
set bad_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set parts [spare_name $name]
  if {$parts eq ""} {
    lappend bad_names $name
    continue
  }
  lassign $parts island type index
  set master [[$inst getMaster] getName]
  set wanted [lindex $spare_mix [expr {[lsearch -exact $spare_mix $type] + 1}]]
  if {$master ne $wanted} {
    lappend bad_masters "$name is $master, not $wanted"
  }
  dict set spares $name [list $inst $island $type $index]
}
set islands [dict create]
dict for {name spare} $spares {
  dict lappend islands [lindex $spare 1] $name
}
result spares_found [expr {[dict size $spares] > 0}] [dict size $spares] \
  "spares in [dict size $islands] islands"
result names [expr {[llength $bad_names] == 0}] [llength $bad_names] \
  "instances named spare_* off the pattern spare_<island>_<type>_<n>" $bad_names
result masters [expr {[llength $bad_masters] == 0}] [llength $bad_masters] \
  "spares of the wrong master" $bad_masters

# Read the spares that a metal-only fix has taken into use
# They keep their place, master and clock, and leave the rules on ties, open outputs, the reset
# tree and the lone chain link, since the fix wires them into the logic.
set in_use {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set stream [open $::env(SPARE_USED)]
  set unknown {}
  foreach name [split [string trim [read $stream]] "\n"] {
    if {![dict exists $spares $name]} {
      lappend unknown $name
    }
    lappend in_use $name
  }
  close $stream
  result in_use [expr {[llength $unknown] == 0 && [llength $in_use] > 0}] [llength $in_use] \
    "spares in use by the fix, listed in $::env(SPARE_USED)" $unknown
}

# Check the placement status
set loose {}
dict for {name spare} $spares {
  set status [[lindex $spare 0] getPlacementStatus]
  if {$status ne "FIRM"} {
    lappend loose "$name $status"
  }
}
result fixed [expr {[llength $loose] == 0}] [llength $loose] "spares not FIXED" $loose

# Hold the layout to the map
set rows [dict create]
foreach row [spare_rows $block] {
  dict set rows [lindex $row 0] $row
}
set missing {}
set extra {}
foreach name [dict keys $map] {
  if {![dict exists $rows $name]} {
    lappend missing $name
  }
}
foreach name [dict keys $rows] {
  if {![dict exists $map $name]} {
    lappend extra $name
  }
}
result map_instances [expr {[llength $missing] + [llength $extra] == 0}] \
  [expr {[llength $missing] + [llength $extra]}] \
  "differences: [llength $missing] spares of the map missing, [llength $extra] not in the map" \
  [concat $missing $extra]
foreach {rule column text} {map_master 2 "spares with another master than the map's"
    map_clock 3 "spares on another clock than the map's"
    map_island 4 "spares in another island than the map's"} {
  set differ {}
  dict for {name row} $rows {
    if {[dict exists $map $name] && [lindex $row $column] ne [lindex [dict get $map $name] $column]} {
      lappend differ "$name '[lindex $row $column]', map '[lindex [dict get $map $name] $column]'"
    }
  }
  result $rule [expr {[llength $differ] == 0}] [llength $differ] $text $differ
}
set moved {}
set compared 0
dict for {name row} $rows {
  if {![dict exists $map $name]} {
    continue
  }
  incr compared
  set wanted [dict get $map $name]
  if {abs([lindex $row 5] - [lindex $wanted 5]) > 0.0005 || abs([lindex $row 6] - [lindex $wanted 6]) > 0.0005 ||
      [lindex $row 7] ne [lindex $wanted 7]} {
    lappend moved "$name at [lrange $row 5 7], map [lrange $wanted 5 7]"
  }
}
result map_place [expr {[llength $moved] == 0}] [llength $moved] \
  "of $compared spares off their place in the map" $moved

# Check the mix of each island
set short {}
dict for {island names} $islands {
  set counts [dict create]
  foreach name $names {
    dict incr counts [lindex [dict get $spares $name] 2]
  }
  foreach {type master count rule} $spare_mix {
    set have [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    if {($rule eq "exactly" && $have != $count) || ($rule eq "least" && $have < $count)} {
      lappend short "$island has $have $type, $rule $count wanted"
    }
  }
}
result island_mix [expr {[llength $short] == 0}] [llength $short] \
  "shortfalls in [dict size $islands] islands" $short

# Check the shape of each island
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island_width [ord::microns_to_dbu 45.0]
set misshapen {}
dict for {island names} $islands {
  set island_rows {}
  set left {}
  set right {}
  foreach name $names {
    lassign [dict get $spares $name] inst - type
    set box [$inst getBBox]
    lappend island_rows [$box yMin]
    lappend left [$box xMin]
    lappend right [$box xMax]
  }
  set island_rows [lsort -integer -unique $island_rows]
  set width [expr {[tcl::mathfunc::max {*}$right] - [tcl::mathfunc::min {*}$left]}]
  if {[llength $island_rows] != 2 || [lindex $island_rows 1] - [lindex $island_rows 0] != $row_height ||
      $width > $island_width} {
    lappend misshapen "$island on [llength $island_rows] rows, [um $width] um wide"
  }
}
result island_shape [expr {[llength $misshapen] == 0}] [llength $misshapen] \
  "islands not on two adjacent rows within 45 um" $misshapen

# Name the island of a tie-low net
proc tie_island {net} {
  if {$net eq "NULL" || ![regexp {^spare_(.+)_low_[0-9]+$} [$net getName] -> island]} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "L_LO" ||
      ![regexp "^spare_${island}_tielo_\[0-9\]+\$" [[$driver getInst] getName]]} {
    return ""
  }
  return $island
}

# Check the tied inputs and the open outputs
set tied 0
set untied {}
set outputs 0
set driving {}
dict for {name spare} $spares {
  lassign $spare inst island type
  if {($type ni $spare_gate_types && $type ni {dff tiehi}) || $name in $in_use} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT" && ($type in $spare_gate_types || $pin eq "D")} {
      incr tied
      if {[tie_island $net] ne $island} {
        lappend untied "$name/$pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
      }
    } elseif {[$mterm getIoType] eq "OUTPUT" && $type ne "dff"} {
      incr outputs
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driving "$name/$pin drives [$net getName]"
      }
    }
  }
}
result tied_inputs [expr {[llength $untied] == 0 && $tied > 0}] [llength $untied] \
  "of $tied gate inputs and flop D pins off a tie-low net of their island" $untied
result outputs_open [expr {[llength $driving] == 0 && $outputs > 0}] [llength $driving] \
  "of $outputs gate and tie-high outputs with a load" $driving

# Check the tie-low cells
set ties 0
set overloaded {}
dict for {name spare} $spares {
  lassign $spare inst island type
  if {$type ne "tielo"} {
    continue
  }
  incr ties
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || ![regexp "^spare_${island}_low_\[0-9\]+\$" [$net getName]]} {
    lappend overloaded "$name drives no spare_${island}_low net"
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    incr loads
    set load_name [[$iterm getInst] getName]
    if {![string match spare_${island}_* $load_name]} {
      lappend overloaded "[$net getName] reaches $load_name/[[$iterm getMTerm] getName]"
    }
  }
  if {$loads > 8 || [llength [$net getBTerms]] > 0} {
    lappend overloaded "[$net getName] has $loads loads"
  }
}
result tie_fanout [expr {[llength $overloaded] == 0 && $ties > 0}] [llength $overloaded] \
  "faults on $ties tie-low cells (at most 8 loads of their own island)" $overloaded

# Check the clocks of the flops
set flops {}
set clock_of [dict create]
set unclocked {}
dict for {name spare} $spares {
  lassign $spare inst island type
  if {$type ne "dff"} {
    continue
  }
  lappend flops $name
  lassign [spare_clock $inst] clock reason inversions gate_count
  if {$clock eq ""} {
    lappend unclocked "$name $reason"
    continue
  }
  if {$inversions % 2 != 0 || $gate_count > 0} {
    lappend unclocked "$name on $clock through $inversions inverters and $gate_count clock gates"
  }
  dict set clock_of $name $clock
}
result flop_clock [expr {[llength $unclocked] == 0 && [llength $flops] > 0}] [llength $unclocked] \
  "of [llength $flops] flops not on the rising edge of an ungated clock from its pad" $unclocked
# Check the resets and the scan enable
# A clk flop is the island's own on the core reset, or the link flop on the reset of the link's
# core side, which is found from a flop of the FIFO's read side. The map's clock stands in where
# the layout's clock could not be traced.
set link_flop ""
foreach inst [$block getInsts] {
  if {[string match u_core.u_link.read_binary* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set link_flop $inst
    break
  }
}
if {$link_flop eq ""} {
  result flop_reset 0 "" "no flop of the FIFO's read side to find the link's reset from"
  finish
}
lassign [trace_back [$link_flop findITerm RESET_B]] source pin inversions
set link_reset [list $source $pin [expr {$inversions % 2}]]
set reset_sources [dict create \
  core [list u_core.u_core_reset.u_bypass X 0] \
  link $link_reset \
  smp_clk [list u_core.u_sample_reset.u_bypass X 0] \
  tck [list u_pad_trst_n p2c 0]]
set domain_of [dict create]
set unreset {}
set unenabled {}
foreach name $flops {
  set inst [lindex [dict get $spares $name] 0]
  set clock ""
  if {[dict exists $clock_of $name]} {
    set clock [dict get $clock_of $name]
  } elseif {[dict exists $map $name]} {
    set clock [lindex [dict get $map $name] 3]
  }
  if {$name in $in_use} {
    dict set domain_of $name [expr {$clock eq "clk" ? "core" : $clock}]
    continue
  }
  lassign [trace_back [$inst findITerm RESET_B]] source pin inversions
  set reset [list $source $pin [expr {$inversions % 2}]]
  set domain ""
  if {$clock eq "clk"} {
    foreach candidate {core link} {
      if {$reset eq [dict get $reset_sources $candidate]} {
        set domain $candidate
      }
    }
  } elseif {$clock in {smp_clk tck} && $reset eq [dict get $reset_sources $clock]} {
    set domain $clock
  }
  if {$domain eq ""} {
    lappend unreset "$name on '$clock' reaches '$source' $pin through $inversions inverters"
  } else {
    dict set domain_of $name $domain
  }
  lassign [trace_back [$inst findITerm SCE]] source pin inversions
  if {[list $source $pin] ne {u_pad_scan_en p2c} || $inversions % 2 != 0} {
    lappend unenabled "$name reaches '$source' $pin through $inversions inverters"
  }
}

# Count the flops of each domain
# Every island holds one core flop, and one island each holds the link, smp_clk and tck flops,
# the link and smp_clk flops in the same island, beside the FIFO.
set per_domain [dict create core 0 link 0 smp_clk 0 tck 0]
set core_per_island [dict create]
set island_of_domain [dict create]
dict for {name domain} $domain_of {
  dict incr per_domain $domain
  set island [lindex [dict get $spares $name] 1]
  if {$domain eq "core"} {
    dict incr core_per_island $island
  } else {
    dict lappend island_of_domain $domain $island
  }
}
set odd {}
dict for {island names} $islands {
  set count [expr {[dict exists $core_per_island $island] ? [dict get $core_per_island $island] : 0}]
  if {$count != 1} {
    lappend odd "$island has $count core flops"
  }
}
foreach domain {link smp_clk tck} {
  if {[dict get $per_domain $domain] != 1} {
    lappend odd "[dict get $per_domain $domain] $domain flops, 1 wanted"
  }
}
if {[dict exists $island_of_domain link] && [dict exists $island_of_domain smp_clk] &&
    [dict get $island_of_domain link] ne [dict get $island_of_domain smp_clk]} {
  lappend odd "the link flop in [dict get $island_of_domain link], the smp_clk flop in\
    [dict get $island_of_domain smp_clk]"
}
result flop_mix [expr {[llength $odd] == 0}] [llength $odd] \
  "faults in the flops' domains ([dict get $per_domain core] core, [dict get $per_domain link] link,\
  [dict get $per_domain smp_clk] smp_clk, [dict get $per_domain tck] tck)" $odd
result flop_reset [expr {[llength $unreset] == 0 && [llength $flops] > 0}] [llength $unreset] \
  "of [llength $flops] flops off their domain's reset" $unreset
result flop_scan_enable [expr {[llength $unenabled] == 0 && [llength $flops] > 0}] [llength $unenabled] \
  "of [llength $flops] flops off scan_en" $unenabled

# Find the chain whose scan-out pad an instance drives
proc scan_out_chain {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [trace_forward $iterm] {
      lassign $load load_name pin
      if {[regexp {^u_pad_scan_out_([0-9]+)$} $load_name -> chain] && $pin eq "c2p"} {
        return $chain
      }
    }
  }
  return ""
}

# Check the chain links
# A spare flop's Q must reach the next element of its chain and nothing else, since no logic
# may hang on a spare in the base.
set unchained {}
foreach name $flops {
  set inst [lindex [dict get $spares $name] 0]
  if {$name in $in_use} {
    continue
  }
  if {![dict exists $chain_of $name]} {
    lappend unchained "$name is not in the chain map"
    continue
  }
  lassign [dict get $chain_of $name] chain position
  set mapped_clock [lindex [dict get $chain_at $chain,$position] 2]
  if {[dict exists $clock_of $name] && $mapped_clock ne [dict get $clock_of $name]} {
    lappend unchained "$name is on $mapped_clock in the chain map"
  }

  # Check the link into SCD
  set lockup [lindex [dict get $chain_at $chain,$position] 1]
  if {$lockup ne ""} {
    set wanted [list $lockup Q]
  } elseif {$position == 1} {
    set wanted [list u_pad_scan_in_$chain p2c]
  } else {
    set wanted [list [lindex [dict get $chain_at $chain,[expr {$position - 1}]] 0] Q]
  }
  lassign [trace_back [$inst findITerm SCD]] source pin inversions
  set source_inst [$block findInst $source]
  if {$source_inst ne "NULL" && [string match sg13g2_tie* [[$source_inst getMaster] getName]]} {
    lappend unchained "$name/SCD is on a tie net"
  } elseif {[list [plain $source] $pin] ne $wanted || $inversions % 2 != 0} {
    lappend unchained "$name/SCD from '[plain $source]' $pin, [join $wanted /] wanted"
  }

  # Check the link out of Q
  set next $chain,[expr {$position + 1}]
  if {[dict exists $chain_at $next]} {
    lassign [dict get $chain_at $next] next_flop next_lockup
    set wanted [expr {$next_lockup ne "" ? [list $next_lockup D] : [list $next_flop SCD]}]
  } else {
    set wanted [list "scan_out_$chain" A]
  }
  set loads [trace_forward [$inst findITerm Q]]
  set found 0
  set others {}
  foreach load $loads {
    lassign $load load_name pin inversions
    set load_inst [$block findInst $load_name]
    if {[lindex $wanted 0] eq "scan_out_$chain" && $load_inst ne "NULL" &&
        [scan_out_chain $load_inst] eq $chain && $inversions % 2 == 0} {
      incr found
    } elseif {[list [plain $load_name] $pin] eq $wanted && $inversions % 2 == 0} {
      incr found
    } else {
      lappend others "[plain $load_name]/$pin"
    }
  }
  if {$found != 1 || [llength $others] > 0} {
    lappend unchained "$name/Q reaches [join $others { }], [join $wanted /] wanted"
  }
}
result flop_chain [expr {[llength $unchained] == 0 && [llength $flops] > 0}] [llength $unchained] \
  "of [llength $flops] flops off their place in the chain map" $unchained

puts "spare_check: checked [dict size $spares] spares ([llength $flops] flops) in [dict size $islands] islands"
finish
