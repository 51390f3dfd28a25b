# Courser-CSD SDF of a routed layout

# Read the corner's cells, pads and SRAMs
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}

# Read the layout and its extracted wires
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# Time the reset pins too
# The timer leaves out the arcs from a flop's asynchronous reset to its output, which would go
# into the file as zero. The reset sweeps need their delays.
set sta_preset_clear_arcs_enabled 1

# Write the delays
write_sdf -digits 4 $::env(SDF_OUT)
puts "sdf: [file tail $::env(SDF_DB)] with [file tail $::env(SDF_SPEF)] written to $::env(SDF_OUT)"
