# Courser-CSD macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]

# Find the macros by master
# Strips, delay lines and the table are told apart by name, in name order, so that strip 0 is
# the one of lane 0 whose bins start at address 0.
set strips {}
set delay_lines {}
set tables {}
set queues {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    RM_IHPSG13_2P_512x32* {lappend strips [$inst getName]}
    RM_IHPSG13_1P_512x32* {
      if {[string match -nocase *table* [$inst getName]]} {
        lappend tables [$inst getName]
      } else {
        lappend delay_lines [$inst getName]
      }
    }
    RM_IHPSG13_1P_256x64* {lappend queues [$inst getName]}
  }
}
set strips [lsort -dictionary $strips]
set delay_lines [lsort -dictionary $delay_lines]
if {[llength $strips] != 6 || [llength $delay_lines] != 3 || [llength $tables] != 1 ||
    [llength $queues] != 1} {
  error "macros: expected 6 strips, 3 delay lines, a table and a queue, found\
    [llength $strips], [llength $delay_lines], [llength $tables] and [llength $queues]"
}

# Read the macro sizes from their masters
# A row takes the width and height of its largest macro, so another memory of the same kind is
# placed by the same rows.
proc macro_size {names} {
  set block [ord::get_db_block]
  set width 0.0
  set height 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set width [expr {max($width, [ord::dbu_to_microns [$master getWidth]])}]
    set height [expr {max($height, [ord::dbu_to_microns [$master getHeight]])}]
  }
  return [list $width $height]
}
lassign [macro_size $strips] strip_width strip_height
set low_row [list [lindex $delay_lines 0] [lindex $queues 0]]
set top_row [list [lindex $tables 0] [lindex $delay_lines 1] [lindex $delay_lines 2]]
set low_height [lindex [macro_size $low_row] 1]
set top_height [lindex [macro_size $top_row] 1]
puts [format "macros: strips %.2f by %.2f um, front-end rows %.2f and %.2f um high" \
  $strip_width $strip_height $low_height $top_height]

# Size the bands
# Rows of strips and front-end macros alternate with logic channels. A row in R0 has its
# pins on the bottom edge, one in MX on the top edge.
set west_band 80.0
set column_gap 80.0
set macro_gap 40.0
set top_gap 10.0
set channel_a 110.0
set front_end_band 260.0
set band_minimum 150.0
set channel_b [expr {$core_height - 3 * $strip_height - $low_height - $top_height - $channel_a -
  $front_end_band - 4 * 3.78}]
puts [format "macros: channel A %.1f um, channel B %.1f um, front-end band %.1f um" \
  $channel_a $channel_b $front_end_band]
if {$channel_b < $band_minimum} {
  error [format "macros: channel B is only %.1f um high, under its %.0f um, because three strip\
    rows and two front-end rows leave too little of the core's %.2f um height" \
    $channel_b $band_minimum $core_height]
}

# Stack the rows on the row grid, rounding up so that back-to-back macros never overlap
proc row_above {y height} {
  set row_height 3.78
  return [expr {ceil(($y + $height) / $row_height - 1e-6) * $row_height}]
}
set row1_y [row_above $channel_a 0]
set row2_y [row_above $row1_y $strip_height]
set row3_y [row_above $row2_y [expr {$strip_height + $channel_b}]]
set fe_row1_y [row_above $row3_y $strip_height]
set fe_row2_y [expr {floor(($core_height - $top_height) / 3.78) * 3.78}]
set fe_band [expr {$fe_row2_y - $fe_row1_y - $low_height}]
if {$fe_row2_y < [row_above $fe_row1_y [expr {$low_height + $band_minimum}]]} {
  error [format "macros: the front-end band is only %.1f um high, under its %.0f um" \
    $fe_band $band_minimum]
}
set west_column $west_band
set east_column [expr {$west_band + $strip_width + $column_gap}]

# Check that each row fits across the core
# A row that reaches above the notch's lower edge must end west of it.
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set notch_left [expr {$core_width * 3 / 4}]
set notch_bottom [expr {$core_height * 3 / 4}]
proc row_fits {row y height x_end} {
  upvar core_width core_width notch_left notch_left notch_bottom notch_bottom
  set limit $core_width
  set edge "east edge"
  if {$y + $height > $notch_bottom} {
    set limit $notch_left
    set edge "notch"
  }
  if {$x_end > $limit} {
    error [format "macros: the %s ends at %.2f um, past the %s at %.2f um" $row $x_end $edge $limit]
  }
}
row_fits "strip rows" $row3_y $strip_height [expr {$east_column + $strip_width}]
set low_end [expr {$west_column + [lindex [macro_size [lindex $low_row 0]] 0] + $macro_gap +
  [lindex [macro_size [lindex $low_row 1]] 0]}]
row_fits "lower front-end row" $fe_row1_y $low_height $low_end
set top_end $west_column
foreach name $top_row {
  set top_end [expr {$top_end + [lindex [macro_size $name] 0] + $top_gap}]
}
row_fits "top front-end row" $fe_row2_y $top_height [expr {$top_end - $top_gap}]

# Place one macro on the site and row grid
proc place_sram {name x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width 0.48
  set row_height 3.78
  set x_snapped [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set y_snapped [expr {round($y / $row_height) * $row_height}]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + [ord::microns_to_dbu $x_snapped]}] \
    [expr {[$core yMin] + [ord::microns_to_dbu $y_snapped]}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %s at %.2f %.2f" $name $orient $x_snapped $y_snapped]
}

# Place the strips
# Lane 0 takes the west column and lane 1 the east one. Rows 1 and 2 stand back to back with
# their pins facing channels A and B, and row 3 faces channel B from above.
foreach column [list $west_column $east_column] first {0 3} {
  place_sram [lindex $strips $first] $column $row1_y R0
  place_sram [lindex $strips [expr {$first + 1}]] $column $row2_y MX
  place_sram [lindex $strips [expr {$first + 2}]] $column $row3_y R0
}

# Place the front end
# Delay line 0 and the queue sit on row 3 facing up, and the table and delay lines 1 and 2 stand
# side by side along the top edge facing down, so both rows feed the front-end band between them.
# The lower row is the shorter one, which leaves the band a way out east under the notch, and
# puts the queue nearer the report registers.
place_sram [lindex $low_row 0] $west_column $fe_row1_y MX
place_sram [lindex $low_row 1] [expr {$west_column + [lindex [macro_size [lindex $low_row 0]] 0] +
  $macro_gap}] $fe_row1_y MX
set x $west_column
foreach name $top_row {
  place_sram $name $x $fe_row2_y R0
  set x [expr {$x + [lindex [macro_size $name] 0] + $top_gap}]
}

# Refuse a macro that leaves the core or enters the notch
set notch_x [expr {[$core xMax] - ([$core xMax] - [$core xMin]) / 4}]
set notch_y [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 4}]
foreach name [concat $strips $delay_lines $tables $queues] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax] || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    error "macros: $name leaves the core or enters the notch"
  }
}
