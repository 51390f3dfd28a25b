# Courser-CSD scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find scan_en behind its pad
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set core_pin [[$iterm getInst] findITerm p2c]
  if {$core_pin ne "NULL"} {
    set scan_en_net [$core_pin getNet]
  }
}
if {$scan_en_net eq "" || $scan_en_net eq "NULL"} {
  error "scan_swap: no pad drives the core side of scan_en"
}

# Collect the flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp(q?)_([0-9])$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Take the exceptions off the flops
# The constraints are read again once the twins stand. Exceptions still bound to the old flops
# would stay beside the new reading, and the written constraints would drop or rebind them.
set flop_cells [lmap inst $flops {sta::db_inst_to_sta $inst}]
unset_path_exceptions -from $flop_cells
unset_path_exceptions -to $flop_cells
unset_path_exceptions -to [get_pins -of_objects $flop_cells]

# Swap each flop for its scan twin
# The twin keeps the flop's name and nets. SCD takes the flop's own D until the chains are
# stitched, so the function is unchanged whatever scan_en does.
set swapped 0
foreach inst $flops {
  regexp {^sg13g2_dfrbp(q?)_([0-9])$} [[$inst getMaster] getName] -> q_only drive
  set twin [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  set name [$inst getName]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
    if {$pin eq "D"} {
      [$scan_flop findITerm SCD] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped, SCE on [$scan_en_net getName]"

# Read the constraints again
# The exceptions that named the old flops are bound to the twins, which carry the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
