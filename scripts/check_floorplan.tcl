# Courser-CSD floorplan check

# Take the inputs
# The placed DEF and the flow settings can be given in CHECK_DEF and CHECK_CONFIG.
set def_file build/flow/placed/courser_chip.def
set config_file flow/config.mk
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_CONFIG)]} {
  set config_file $::env(CHECK_CONFIG)
}
set target_pct 52.0
set tolerance_pct 4.0

set passed 0
set failed 0
proc result {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
    incr passed
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failed
  }
}
proc finish {} {
  upvar #0 passed passed failed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Read the layout
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    finish
  }
}
foreach file [list $def_file $config_file] {
  if {![file readable $file]} {
    result inputs 0 "$file cannot be read"
    finish
  }
}
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef \
    $platform_lef/sg13g2_io.lef $platform_lef/bondpad_70x70.lef \
    $sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set db [ord::get_db]
puts "check_floorplan: read $def_file"

# Derive the core, the notch and the die
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {[$core xMax] - ([$core xMax] - [$core xMin]) / 4}]
set notch_y [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 4}]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc overlaps_notch {box} {
  upvar #0 notch_x notch_x notch_y notch_y core core
  return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y &&
    [$box xMin] < [$core xMax] && [$box yMin] < [$core yMax]}]
}

# Sort the instances
set cells {}
set macros {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pads $inst
  }
}
puts "check_floorplan: [llength $cells] cells, [llength $macros] macros, [llength $pads] pads"

# Check the routing layers
set config [read [open $config_file]]
set top_layer ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> top_layer
result routing_layers [expr {$top_layer eq "Metal5"}] "MAX_ROUTING_LAYER is '$top_layer', Metal5 wanted"

# Check the macros
set bad_orient {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [overlaps_notch $box]} {
    lappend outside [$inst getName]
  }
}
result macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros, 11 wanted"
result macro_orientation [expr {[llength $bad_orient] == 0}] \
  "[llength $bad_orient] not in R0 or MX [lrange $bad_orient 0 4]"
result macro_inside [expr {[llength $outside] == 0}] \
  "[llength $outside] outside the core or in the notch [lrange $outside 0 4]"

# Check the notch
set in_notch {}
foreach inst $cells {
  if {[overlaps_notch [$inst getBBox]]} {
    lappend in_notch [$inst getName]
  }
}
result notch_cells [expr {[llength $in_notch] == 0}] \
  "[llength $in_notch] cells in the notch [lrange $in_notch 0 4]"
set notch_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[overlaps_notch $shape]} {
        incr notch_shapes
      }
    }
  }
}
result notch_grid [expr {$notch_shapes == 0}] "$notch_shapes supply shapes in the notch"

# Check the utilization of the free core area
# The scan twins' extra area is taken off, so that the figure is the synthesized one the core
# was sized for, with the buffers and tie cells that placement added. Those have added 2.3 to 2.8
# points so far, which the tolerance of 4 points leaves room for.
set cell_area 0.0
set scan_area 0.0
set spare_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_sdfrbp(q?_[0-9])$} [$master getName] -> suffix]} {
    set plain [$db findMaster sg13g2_dfrbp$suffix]
    set scan_area [expr {$scan_area + $area - [um [$plain getWidth]] * [um [$plain getHeight]]}]
  }
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set notch_area [expr {[um [expr {[$core xMax] - $notch_x}]] * [um [expr {[$core yMax] - $notch_y}]]}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {$core_area - $notch_area - $macro_area}]
set placed_pct [expr {100.0 * $cell_area / $free_area}]
set start_pct [expr {100.0 * ($cell_area - $scan_area - $spare_area) / $free_area}]
puts [format "check_floorplan: core %.0f um2, notch %.0f, macros %.0f, free %.0f, cells %.0f (scan twins add %.0f, spares %.0f)" \
  $core_area $notch_area $macro_area $free_area $cell_area $scan_area $spare_area]
result utilization [expr {abs($start_pct - $target_pct) <= $tolerance_pct}] \
  [format "%.1f%% without the scan twins and spares, %.1f%% as placed, %.0f%% +- %.0f wanted" \
    $start_pct $placed_pct $target_pct $tolerance_pct]

# Check the pad sides
# Each pad's side is the die edge nearest to it.
proc side_of {box} {
  upvar #0 die die
  set distances [list \
    W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}
proc planned_side {port} {
  switch -glob -- $port {
    smp_* {return W}
    rpt_* {return E}
    clk - rst_n {return N}
    default {return S}
  }
}
set wrong_side {}
set supplies {}
set north_right 0
foreach inst $pads {
  set side [side_of [$inst getBBox]]
  set master [[$inst getMaster] getName]
  if {$side eq "N"} {
    set north_right [expr {max($north_right, [[$inst getBBox] xMax])}]
  }
  if {[string match sg13g2_IOPad*V* $master]} {
    lappend supplies "$side $master"
    continue
  }
  set pin [$inst findITerm pad]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  foreach bterm [[$pin getNet] getBTerms] {
    set port [$bterm getName]
    set pad_side($port) $side
    set pad_y($port) [[$inst getBBox] yMin]
    if {$side ne [planned_side $port]} {
      lappend wrong_side "$port on $side"
    }
  }
}
result signal_pad_count [expr {[array size pad_side] == 65}] "[array size pad_side] signal pads, 65 wanted"
result signal_pad_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] pads off their side [lrange $wrong_side 0 4]"
set supply_plan {
  {S sg13g2_IOPadVdd} 1 {S sg13g2_IOPadVss} 1
  {E sg13g2_IOPadVdd} 1 {E sg13g2_IOPadVss} 1 {E sg13g2_IOPadIOVdd} 1 {E sg13g2_IOPadIOVss} 1
  {N sg13g2_IOPadVdd} 3 {N sg13g2_IOPadVss} 3 {N sg13g2_IOPadIOVdd} 4 {N sg13g2_IOPadIOVss} 4
}
set supply_misses {}
foreach {key count} $supply_plan {
  set found [llength [lsearch -all -exact $supplies $key]]
  if {$found != $count} {
    lappend supply_misses "$key $found of $count"
  }
}
result supply_pad_sides [expr {[llength $supply_misses] == 0 && [llength $supplies] == 20}] \
  "[llength $supplies] supply pads, misses: $supply_misses"

# Check the report pads
# They take the lowest east slots, with rpt_clk in the middle of them.
set report_ports [lsort [array names pad_side rpt_*]]
set highest_report 0
foreach port $report_ports {
  set highest_report [expr {max($highest_report, $pad_y($port))}]
}
set below 0
set above 0
foreach port $report_ports {
  if {$port eq "rpt_clk"} continue
  if {$pad_y($port) < $pad_y(rpt_clk)} {incr below} else {incr above}
}
set lowest_supply 1e12
foreach inst $pads {
  if {[side_of [$inst getBBox]] eq "E" && [string match sg13g2_IOPad*V* [[$inst getMaster] getName]]} {
    set lowest_supply [expr {min($lowest_supply, [[$inst getBBox] yMin])}]
  }
}
result report_pads [expr {[llength $report_ports] == 18 && $highest_report < $lowest_supply &&
  abs($below - $above) <= 1}] "[llength $report_ports] report pads, $below below rpt_clk and $above above"

# Check the free north slots
# Nine 80 um slots beside the notch stay open for the sensor's pads.
set free_from [expr {[$die xMax] - [ord::microns_to_dbu [expr {320 + 9 * 80}]]}]
result north_free_slots [expr {$north_right <= $free_from}] \
  [format "north pads end at %.0f um, the free slots start at %.0f um" [um $north_right] [um $free_from]]

# Check the supply pins
set loose 0
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
result supply_pins [expr {$loose == 0}] "$loose supply pins of cells and macros on no net"

finish
