# Courser-CSD core size

# The core is as tall as the pad ring and core ring allow. Its width is chosen so that the
# synthesized standard cells fill 52% of the core less the notch (a sixteenth) and the macros.
set target_utilization 0.52
set core_left 350.40
set core_bottom 351.54
set core_top 2131.92
set site_width 0.48

# Take the widest core that the pad ring and core ring leave
set die_width [lindex $::env(DIE_AREA) 2]
set widest_core [expr {$die_width - $core_left - 348.0}]

# Sum the netlist's areas
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Solve for the width
set core_height [expr {$core_top - $core_bottom}]
set free_needed [expr {$cell_area / $target_utilization}]
set width [expr {($free_needed + $macro_area) / ($core_height * 15.0 / 16.0)}]
set width [expr {ceil($width / $site_width) * $site_width}]
puts [format "core_size: cells %.0f um2, macros %.0f um2, core %.2f by %.2f um for %.0f%%" \
  $cell_area $macro_area $width $core_height [expr {100.0 * $target_utilization}]]

# Keep the floorplan of the earlier releases
# The re-spin keeps the core that the first netlist sized (1,905.12 um), so that macros, bands and
# pads stay where they were. The width that this netlist asks for is only reported.
set width $::env(CORE_WIDTH)
set free_area [expr {$width * $core_height * 15.0 / 16.0 - $macro_area}]
puts [format "core_size: core kept at %.2f um, cells fill %.1f%% of the free area" \
  $width [expr {100.0 * $cell_area / $free_area}]]
if {$width > $widest_core} {
  error [format "core_size: the core needs %.0f um of width, the pad ring leaves %.0f; the die must grow" \
    $width $widest_core]
}

# Centre the core between the west and east pads
set margin [expr {floor(($widest_core - $width) / 2 / $site_width) * $site_width}]
set left [expr {$core_left + $margin}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $left $core_bottom [expr {$left + $width}] $core_top]
