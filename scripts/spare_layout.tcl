# Courser-CSD spare cells in the layout

# List the island mix
# The flop and the tie-low cells have a least count, because three islands hold a second flop
# and the ties that it needs.
set spare_mix {
  inv sg13g2_inv_1 2 exactly
  nand2 sg13g2_nand2_1 1 exactly
  nor2 sg13g2_nor2_1 1 exactly
  aoi21 sg13g2_a21oi_1 1 exactly
  oai21 sg13g2_o21ai_1 1 exactly
  mux2 sg13g2_mux2_1 1 exactly
  xor2 sg13g2_xor2_1 1 exactly
  buf sg13g2_buf_2 1 exactly
  dff sg13g2_sdfrbpq_1 1 least
  tielo sg13g2_tielo 3 least
  tiehi sg13g2_tiehi 1 exactly
}
set spare_gate_types {inv nand2 nor2 aoi21 oai21 mux2 xor2 buf}
set spare_clocks {clk smp_clk tck}

# Read the views and the layout
proc read_spare_layout {} {
  foreach name {SPARE_DEF SPARE_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  if {[llength $::env(SPARE_LEFS)] == 0} {
    error "SPARE_LEFS names no views"
  }
  foreach file [concat $::env(SPARE_LEFS) [list $::env(SPARE_DEF)]] {
    if {![file readable $file]} {
      error "$file cannot be read"
    }
  }
  foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
  }
  read_def $::env(SPARE_DEF)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(SPARE_DEF) holds no design"
  }
  return $block
}

# Split a spare name into island, type and index
proc spare_name {name} {
  if {[regexp {^spare_(x[0-9]+y[0-9]+[a-z]?)_(inv|nand2|nor2|aoi21|oai21|mux2|xor2|buf|dff|tielo|tiehi)_([0-9]+)$} \
      $name -> island type index]} {
    return [list $island $type $index]
  }
  return {}
}

# Name an orientation as DEF does
proc def_orient {orient} {
  return [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW} $orient]
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Find the one output pin on a net
# The answer is kept, because the clock nets of the placed layout carry thousands of pins and
# every flop on them asks again.
set net_drivers [dict create]
proc net_driver {net} {
  if {[dict exists $::net_drivers $net]} {
    return [dict get $::net_drivers $net]
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    }
  }
  set driver [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
  dict set ::net_drivers $net $driver
  return $driver
}

# Walk a pin back to its source
# Clock gates are passed only when gates is 1. A walk that ends without a source gives the
# reason in place of the pin.
proc trace_back {iterm {gates 0}} {
  set inversions 0
  set gate_count 0
  set passed {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" open $inversions $gate_count $passed]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        return [list "" "port [[lindex [$net getBTerms] 0] getName]" $inversions $gate_count $passed]
      }
      return [list "" "no single driver on [$net getName]" $inversions $gate_count $passed]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master]} {
      lappend passed $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
      lappend passed $inst
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {$gates && [regexp {^sg13g2_s?lgcp_[0-9]+$} $master]} {
      lappend passed $inst
      incr gate_count
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName] $inversions $gate_count $passed]
    }
  }
  return [list "" "deeper than 64 cells" $inversions $gate_count $passed]
}

# Walk an output forward to its loads
proc trace_forward {iterm} {
  set loads {}
  set queue [list [list [$iterm getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName] $inversions]
    }
    foreach load [$net getITerms] {
      set mterm [$load getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inversions]
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } else {
        lappend loads [list [$inst getName] [$mterm getName] $inversions]
      }
    }
  }
  return $loads
}

# Name the clock of a spare flop
proc spare_clock {inst} {
  lassign [trace_back [$inst findITerm CLK] 1] source pin inversions gate_count
  if {[regexp {^u_pad_(.+)$} $source -> clock] && $pin eq "p2c" && $clock in $::spare_clocks} {
    return [list $clock "" $inversions $gate_count]
  }
  if {$source eq ""} {
    return [list "" "clock pin $pin" $inversions $gate_count]
  }
  return [list "" "clock from $source/$pin" $inversions $gate_count]
}

# List the spares as rows of the map
proc spare_rows {block} {
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set parts [spare_name $name]
    if {$parts eq ""} {
      continue
    }
    lassign $parts island type
    set clock ""
    if {$type eq "dff"} {
      set clock [lindex [spare_clock $inst] 0]
      if {$clock eq ""} {
        set clock ?
      }
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name $type [[$inst getMaster] getName] $clock $island [um $x] [um $y] \
      [def_orient [$inst getOrient]]]
  }
  return [lsort -dictionary -index 4 [lsort -dictionary -index 0 $rows]]
}
