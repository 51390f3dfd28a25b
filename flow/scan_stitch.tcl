# Courser-CSD scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_height [ord::microns_to_dbu 20.0]

# Return the net on a pad's core-side pin, making one if the pin is open
proc pad_core_net {block pad_name pin_name net_name} {
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "scan_stitch: pad $pad_name is missing"
  }
  set iterm [$pad findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $iterm connect $net
  }
  return $net
}

# Trace a clock pin back to its input pad
# Returns the port and the edge that the pin sees. Buffers and inverters are followed, and
# anything else on the way is an error rather than a guess.
proc trace_clock {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan_stitch: open clock pin on [[$iterm getInst] getName]"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^sg13g2_IOPadIn$} {
        set port [[[$inst findITerm pad] getNet] getName]
        return [list $port [expr {$inverted ? "fall" : "rise"}]]
      }
      {^sg13g2_buf_} {
        set net [[$inst findITerm A] getNet]
      }
      {^sg13g2_inv_} {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      {^sg13g2_s?lgcp_} {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        error "scan_stitch: clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
      }
    }
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] is too deep to trace"
}

# Order flops up and down a band-wise serpentine
# The flops go north in bands when north is 1 and south otherwise, and alternate their
# direction along x from band to band.
proc serpentine {flops north band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set band [expr {$y / $band_height}]
    if {!$north} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $name $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Shorten a chain by reversing stretches of it
# Each pass tries every pair of links up to a window apart and swaps their ends where the
# Manhattan length drops. Both ends of the chain stay in place.
proc untangle {flops window} {
  set count [llength $flops]
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex $flop 1]
    lappend ys [lindex $flop 2]
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set improved 0
    for {set first 0} {$first < $count - 3} {incr first} {
      set next [expr {$first + 1}]
      set limit [expr {min($count - 2, $first + $window - 1)}]
      for {set second [expr {$first + 2}]} {$second <= $limit} {incr second} {
        set after [expr {$second + 1}]
        set x0 [lindex $xs $first]
        set y0 [lindex $ys $first]
        set x1 [lindex $xs $next]
        set y1 [lindex $ys $next]
        set x2 [lindex $xs $second]
        set y2 [lindex $ys $second]
        set x3 [lindex $xs $after]
        set y3 [lindex $ys $after]
        set old [expr {abs($x0 - $x1) + abs($y0 - $y1) + abs($x2 - $x3) + abs($y2 - $y3)}]
        set new [expr {abs($x0 - $x2) + abs($y0 - $y2) + abs($x1 - $x3) + abs($y1 - $y3)}]
        if {$new < $old} {
          set flops [lreplace $flops $next $second {*}[lreverse [lrange $flops $next $second]]]
          set xs [lreplace $xs $next $second {*}[lreverse [lrange $xs $next $second]]]
          set ys [lreplace $ys $next $second {*}[lreverse [lrange $ys $next $second]]]
          incr improved
        }
      }
    }
    if {$improved == 0} {
      break
    }
  }
  return $flops
}

# Find scan_en behind its pad
set scan_en_net [pad_core_net $block u_pad_scan_en p2c scan_en_core]

# Collect the flops by clock and edge
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?dfrbpq?_[0-9]+$} $master]} {
    continue
  }
  if {![string match "sg13g2_sdf*" $master]} {
    error "scan_stitch: [$inst getName] is a $master, which the swap should have replaced"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [trace_clock [$inst findITerm CLK]] clock edge
  set flop [list [$inst getName] $x $y $clock $edge]
  lappend flops $flop
  dict lappend domains [list $clock $edge] $flop
}
set flop_count [llength $flops]
dict for {domain members} $domains {
  puts "scan_stitch: [llength $members] flops on the $domain edge"
}

# Size the chains
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Split the die into stripes by x
# The largest rising-edge domain fills the stripes. Each other domain joins the chain of the
# stripe that holds its mean x, at the end of that chain, so that it needs one lockup latch.
set main_domain ""
dict for {domain members} $domains {
  if {[lindex $domain 1] eq "rise" && ($main_domain eq "" ||
      [llength $members] > [llength [dict get $domains $main_domain]])} {
    set main_domain $domain
  }
}
set by_x [lsort -integer -index 1 [lsort -index 0 $flops]]
set bounds {}
set start 0
foreach length $lengths {
  incr start $length
  lappend bounds [lindex $by_x [expr {$start - 1}] 1]
}
set tails [lrepeat $chain_count {}]
foreach domain [lsort -index 1 -decreasing [lsort -index 0 [dict keys $domains]]] {
  if {$domain eq $main_domain} {
    continue
  }
  set members [dict get $domains $domain]
  set sum 0
  foreach flop $members {
    incr sum [lindex $flop 1]
  }
  set mean [expr {$sum / [llength $members]}]
  set chain 0
  while {$chain < $chain_count - 1 && $mean > [lindex $bounds $chain]} {
    incr chain
  }
  lset tails $chain [concat [lindex $tails $chain] [list $domain]]
}

# Order each chain
# The main domain runs north on the west half of its stripe and back south on the east half,
# so that both ends lie near the scan pads on the south side. The other domains follow, their
# falling-edge flops last. A chain that would then end on a falling edge gets the main domain's
# last flop back at its end, because scan_out must be launched on a rising edge to meet its
# output delay in shift mode.
set main_by_x [lsort -integer -index 1 [lsort -index 0 [dict get $domains $main_domain]]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tail_flops {}
  foreach domain [lindex $tails $chain] {
    set tail_flops [concat $tail_flops \
      [untangle [serpentine [dict get $domains $domain] 1 $band_height] 40]]
  }
  set main_length [expr {[lindex $lengths $chain] - [llength $tail_flops]}]
  if {$main_length < 2} {
    error "scan_stitch: chain $chain has no room for [llength $tail_flops] flops of [lindex $tails $chain]"
  }
  set stripe [lrange $main_by_x $start [expr {$start + $main_length - 1}]]
  incr start $main_length
  set half [expr {$main_length / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  set order [untangle [concat [serpentine $west 1 $band_height] [serpentine $east 0 $band_height]] 40]
  if {[lindex $tail_flops end 4] eq "fall"} {
    set last [lindex $order end]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match "*u_stage0*" [lindex $order $index 0]]} {
        set last [lindex $order $index]
        set order [lreplace $order $index $index]
        break
      }
    }
    lappend tail_flops $last
  }
  lappend chains [concat $order $tail_flops]
}
if {$start != [llength $main_by_x]} {
  error "scan_stitch: $start of [llength $main_by_x] flops on the $main_domain edge were given a chain"
}

# Keep synchronizer first stages off the ends of each clock's run
# A first stage at the end of a chain would drive scan_out, and one at the end of a clock's run
# would drive a lockup latch, and either starts a crossing. Such a flop is swapped with the
# nearest earlier flop of the same clock and edge that is not a first stage.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set last [expr {[llength $order] - 1}]
  for {set end 0} {$end <= $last} {incr end} {
    set domain [lrange [lindex $order $end] 3 4]
    if {$end < $last && [lrange [lindex $order [expr {$end + 1}]] 3 4] eq $domain} {
      continue
    }
    if {![string match "*u_stage0*" [lindex $order $end 0]]} {
      continue
    }
    set swap -1
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      set flop [lindex $order $index]
      if {[lrange $flop 3 4] ne $domain} {
        break
      }
      if {![string match "*u_stage0*" [lindex $flop 0]]} {
        set swap $index
        break
      }
    }
    if {$swap < 0} {
      error "scan_stitch: chain $chain has a clock run that can only end on a synchronizer's first stage"
    }
    set moved [lindex $order $swap]
    lset order $swap [lindex $order $end]
    lset order $end $moved
    puts "scan_stitch: chain $chain: [lindex $moved 0] takes the end of its clock's run from a first stage"
  }
  lset chains $chain $order
}

# Stitch the chains
# A lockup latch is put in wherever the clock or the edge changes, except from a falling edge to
# a rising one, which is a half-cycle path already and would lose a shift to a latch. The latch
# opens while the clock of the flop before it is low, so the next flop takes the value that flop
# held before its edge.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set and_master [$db findMaster sg13g2_and2_1]
set map_file [file join $::env(REPORTS_DIR) scan_chains.csv]
set map [open $map_file w]
puts $map "chain,position,flop,clock,edge,lockup"
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [pad_core_net $block u_pad_scan_in_$chain p2c scan_in_core_$chain]
  set previous ""
  set position 0
  set chain_latches 0
  foreach flop [lindex $chains $chain] {
    lassign $flop name x y clock edge
    set inst [$block findInst $name]
    set lockup ""
    if {$previous ne "" && [lrange $previous 3 4] ne [list $clock $edge] &&
        !([lindex $previous 4] eq "fall" && $edge eq "rise")} {
      incr chain_latches
      set lockup scan_chain${chain}_lockup$chain_latches
      set before [$block findInst [lindex $previous 0]]
      set latch [odb::dbInst_create $block $latch_master $lockup]
      set tie [odb::dbInst_create $block $tie_master ${lockup}_tie]
      set latch_x [expr {([lindex $previous 1] + $x) / 2}]
      set latch_y [expr {([lindex $previous 2] + $y) / 2}]
      foreach cell [list $latch $tie] {
        $cell setLocation $latch_x $latch_y
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block ${lockup}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$before findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block ${lockup}_q]
      [$latch findITerm Q] connect $previous_net
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set output [$inst findITerm Q]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_chain${chain}_q$position]
      $output connect $previous_net
    }
    incr position
    puts $map "$chain,$position,$name,$clock,$edge,$lockup"
    set previous $flop
  }

  # Gate scan_out with scan_en
  # The pad's tie-low from synthesis is removed once nothing else uses it.
  set out_pad [$block findInst u_pad_scan_out_$chain]
  set out_pin [$out_pad findITerm c2p]
  set tie_net [$out_pin getNet]
  $out_pin disconnect
  if {$tie_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set gate [odb::dbInst_create $block $and_master scan_chain${chain}_out_gate]
  $gate setLocation [lindex $previous 1] [lindex $previous 2]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_en_net
  set out_net [odb::dbNet_create $block scan_chain${chain}_out]
  [$gate findITerm X] connect $out_net
  $out_pin connect $out_net

  incr latch_count $chain_latches
  puts "scan_stitch: chain $chain: $position flops, $chain_latches lockup latches,\
    last [lindex $previous 0]"
}
close $map

# Tie the new cells to the supplies
global_connect
puts "scan_stitch: $flop_count flops in $chain_count chains, $latch_count lockup latches,\
  map in $map_file"
