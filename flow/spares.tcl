# Courser-CSD spare cells

set block [ord::get_db_block]
set db [ord::get_db]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
set pitch [dbu $::env(SPARE_PITCH)]
set search [expr {$pitch / 3}]

# Island contents
# Each entry is a type, its master and how many of it an island holds. The gates sit in one row
# and the flop and tie cells in the row beside it.
set gate_mix {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_2 1
}
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set tie_fanout 8

# Find the core-side net of an input pad
proc pad_net {block pad_name} {
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "spares: pad $pad_name is missing"
  }
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "spares: pad $pad_name drives no net"
  }
  return $net
}

# Find the net that a cell's output drives
proc output_net {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spares: $inst_name is missing"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "spares: $inst_name/$pin_name drives no net"
  }
  return $net
}

# Clocks and resets of the spare flops
# Islands take the ungated core clock and the core reset after the test-mode bypass. The link
# flop takes the core clock and the reset of the link's core side, the sample flop smp_clk and the
# sample reset after its bypass, and the TAP's flop tck and trst_n, which resets the TAP directly.
proc reset_of {block inst_pattern} {
  foreach inst [$block getInsts] {
    if {[string match $inst_pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      return [[$inst findITerm RESET_B] getNet]
    }
  }
  error "spares: no flop matches $inst_pattern"
}
set core_clock [pad_net $block u_pad_clk]
set domains [dict create \
  clk [list $core_clock [output_net $block u_core.u_core_reset.u_bypass X]] \
  link [list $core_clock [reset_of $block u_core.u_link.read_binary*]] \
  smp_clk [list [pad_net $block u_pad_smp_clk] [output_net $block u_core.u_sample_reset.u_bypass X]] \
  tck [list [pad_net $block u_pad_tck] [pad_net $block u_pad_trst_n]]]
foreach {name reset} [list link [lindex [dict get $domains link] 1] clk [lindex [dict get $domains clk] 1]] {
  puts "spares: $name flops reset from [$reset getName]"
}
if {[lindex [dict get $domains link] 1] eq [lindex [dict get $domains clk] 1]} {
  error "spares: the link's core side has no reset of its own"
}
set scan_en_net [pad_net $block u_pad_scan_en]

# Collect the free row spans
# Rows are already cut around the macros. Spans that a hard or partial blockage covers are left
# out, so that no island stands in the notch or in a channel between macros.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Return the rows from y_bottom up that hold the span from x1 to x2 clear of blockages
# Rows are cut around the macros, so several segments can share one y.
proc clear_span {rows blockages x1 x2 y_bottom count} {
  set found {}
  set y $y_bottom
  while {[llength $found] < $count} {
    set segment {}
    foreach row $rows {
      lassign $row row_y xmin xmax
      if {$row_y == $y && $x1 >= $xmin && $x2 <= $xmax} {
        set segment $row
        break
      }
    }
    if {$segment eq ""} {
      return {}
    }
    foreach box $blockages {
      if {[overlaps $box $x1 $y $x2 [lindex $segment 4]]} {
        return {}
      }
    }
    lappend found $segment
    set y [lindex $segment 4]
  }
  return $found
}

# Find a place for an island near a point
# The island takes two rows, searched outwards from the point in steps of 10 um up to the given
# distance, nearest first. Returns the left edge and the two rows, or nothing.
proc island_place {rows blockages site_width width x y reach} {
  set best {}
  set best_distance -1
  set step [ord::microns_to_dbu 10.0]
  for {set dx 0} {$dx <= $reach} {incr dx $step} {
    foreach shift [lsort -unique [list $dx [expr {-$dx}]]] {
      set x1 [expr {($x + $shift - $width / 2) / $site_width * $site_width}]
      foreach row $rows {
        set distance [expr {abs([lindex $row 0] - $y) + abs($shift)}]
        if {$distance > $reach || ($best_distance >= 0 && $distance >= $best_distance)} {
          continue
        }
        set pair [clear_span $rows $blockages $x1 [expr {$x1 + $width}] [lindex $row 0] 2]
        if {$pair ne ""} {
          set best [list $x1 $pair]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Snap a regular grid to the free rows
# Each grid point takes the nearest free place within half a pitch, and a place closer than half
# a pitch to an island already taken is dropped.
set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $grid_rows}]
set island_width [dbu 45.0]
set reach [dbu $::env(SPARE_REACH)]
puts "spares: $columns by $grid_rows grid points, [ord::dbu_to_microns $step_x] by\
  [ord::dbu_to_microns $step_y] um apart"
# Return the island whose centre lies nearest a point, and that distance
proc nearest_island {islands x y} {
  set best ""
  set best_distance -1
  set half_width [ord::microns_to_dbu 22.5]
  foreach island $islands {
    lassign $island name island_x pair
    set distance [expr {hypot($island_x + $half_width - $x, [lindex $pair 0 4] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
proc distance_to_islands {islands x y} {
  return [lindex [nearest_island $islands $x $y] 1]
}
set islands {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
    set centre_y [expr {[$core yMin] + $step_y / 2 + $row_index * $step_y}]
    set place [island_place $rows $blockages $site_width $island_width $centre_x $centre_y [expr {$pitch / 4}]]
    if {$place eq ""} {
      continue
    }
    set nearest [distance_to_islands $islands {*}[list [lindex $place 0] [lindex $place 1 0 0]]]
    if {$nearest >= 0 && $nearest < $pitch / 2} {
      continue
    }
    lappend islands [list x${column}y${row_index} {*}$place]
  }
}
puts "spares: [llength $islands] islands on the grid"

# Cover the rest of the rows
# Free places are sampled every 20 um along every fifth row. A sample beyond the reach of every
# island gets an island of its own at the nearest free place, named after its grid cell.
set samples {}
set sample_step [dbu 20.0]
foreach row $rows {
  lassign $row y xmin xmax
  if {($y - [$core yMin]) % (5 * ([lindex $row 4] - $y)) != 0} {
    continue
  }
  for {set x [expr {$xmin + $sample_step / 2}]} {$x < $xmax} {incr x $sample_step} {
    set free 1
    foreach box $blockages {
      if {[overlaps $box $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y]
    }
  }
}
set uncovered {}
foreach sample $samples {
  if {[distance_to_islands $islands {*}$sample] > $reach} {
    lappend uncovered $sample
  }
}
set added 0
while {[llength $uncovered] > 0} {

  # Take the sample whose reach holds the most uncovered samples
  set best_count 0
  foreach candidate $uncovered {
    lassign $candidate x y
    set count 0
    foreach sample $uncovered {
      if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lassign $best x y
  set place [island_place $rows $blockages $site_width $island_width $x $y [dbu 60.0]]
  if {$place eq ""} {
    puts "spares: no place for an island near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    set uncovered [lsearch -all -inline -not -exact $uncovered $best]
    continue
  }
  set column [expr {($x - [$core xMin]) / $step_x}]
  set row_index [expr {($y - [$core yMin]) / $step_y}]
  set name x${column}y${row_index}
  set suffix 0
  while {[lsearch -index 0 $islands $name] >= 0} {
    set name x${column}y${row_index}[format %c [expr {97 + $suffix}]]
    incr suffix
  }
  lappend islands [list $name {*}$place]
  incr added
  set left {}
  foreach sample $uncovered {
    if {[distance_to_islands [lrange $islands end end] {*}$sample] > $reach} {
      lappend left $sample
    }
  }
  set uncovered $left
}
puts "spares: $added islands added for reach, [llength $samples] samples"

# Give the islands beside the sample link and the TAP a flop of their domain
# The sample link's FIFO stands at the west edge beside the front-end band, which reads it, so
# its smp_clk flop and its core-side flop go to the island nearest the west edge at the height
# of that band, the gap between the two highest macro rows. The TAP is placed between its pads
# and the fail bits of the eleven SRAM collars, near the macros' centre, so its tck flop goes to
# the island nearest that centre.
set macro_x 0
set macro_y 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    incr macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend macro_boxes [list [$box yMin] [$box yMax]]
  }
}
set top_row [lindex [lsort -integer -decreasing -index 0 $macro_boxes] 0 0]
set below_top 0
foreach box $macro_boxes {
  if {[lindex $box 1] <= $top_row} {
    set below_top [expr {max($below_top, [lindex $box 1])}]
  }
}
set band_y [expr {($top_row + $below_top) / 2}]
puts "spares: front-end band centred at [ord::dbu_to_microns $band_y] um"
set extra_flops [dict create]
foreach {domain x y} [list \
    smp_clk [$core xMin] $band_y \
    link [$core xMin] $band_y \
    tck [expr {$macro_x / [llength $macro_boxes]}] [expr {$macro_y / [llength $macro_boxes]}]] {
  set island [lindex [nearest_island $islands $x $y] 0]
  dict lappend extra_flops $island $domain
  puts "spares: island $island takes a flop of the $domain domain"
}

# Place one cell of an island
proc place_cell {block master name x row} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: $name could not be made"
  }
  $inst setOrient [lindex $row 3]
  $inst setLocation $x [lindex $row 0]
  $inst setPlacementStatus FIRM
  return $inst
}

# Place one cell in the emptier of an island's two rows
proc place_in_island {block master name x rows_name ends_name width} {
  upvar $rows_name rows
  upvar $ends_name ends
  set row_index [expr {[lindex $ends 1] < [lindex $ends 0]}]
  set inst [place_cell $block $master $name [lindex $ends $row_index] [lindex $rows $row_index]]
  lset ends $row_index [expr {[lindex $ends $row_index] + [$master getWidth]}]
  if {[lindex $ends $row_index] > $x + $width} {
    error "spares: island of $name is wider than its place"
  }
  return $inst
}

# Build the islands
set cell_count 0
set flop_count 0
foreach island $islands {
  lassign $island name x pair
  set ends [list $x $x]

  # Place the flops
  set tied_pins {}
  set flops {}
  set flop_domains [concat clk [expr {[dict exists $extra_flops $name] ? [dict get $extra_flops $name] : {}}]]
  set n 0
  foreach domain $flop_domains {
    set inst [place_in_island $block $flop_master spare_${name}_dff_$n $x pair ends $island_width]
    lassign [dict get $domains $domain] clock_net reset_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm RESET_B] connect $reset_net
    [$inst findITerm SCE] connect $scan_en_net
    lappend tied_pins [$inst findITerm D] [$inst findITerm SCD]
    lappend flops $inst
    incr n
  }

  # Place the gates
  set gates {}
  foreach {type master_name count} $gate_mix {
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [place_in_island $block $master spare_${name}_${type}_$n $x pair ends $island_width]
      lappend gates $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend tied_pins [$inst findITerm [$mterm getName]]
        }
      }
    }
  }

  # Tie the inputs low, at most eight to a tie cell
  set ties [expr {([llength $tied_pins] + $tie_fanout - 1) / $tie_fanout}]
  for {set n 0} {$n < $ties} {incr n} {
    set tie [place_in_island $block $low_master spare_${name}_tielo_$n $x pair ends $island_width]
    set net [odb::dbNet_create $block spare_${name}_low_$n]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $tied_pins [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
  }

  # Leave a tie-high cell for a flop that a fix takes out of reset
  set high [place_in_island $block $high_master spare_${name}_tiehi_0 $x pair ends $island_width]
  $high setDoNotTouch 1

  # Hold the gates as they are
  # The flops stay free of dont_touch, because the clock tree builder takes them as sinks.
  foreach gate $gates {
    $gate setDoNotTouch 1
  }
  incr cell_count [expr {[llength $gates] + [llength $flops] + $ties + 1}]
  incr flop_count [llength $flops]
}

# Tie the islands to the supplies
global_connect
puts "spares: [llength $islands] islands, $cell_count cells, $flop_count of them flops"
