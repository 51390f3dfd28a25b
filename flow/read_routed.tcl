# Courser-CSD routed chip for the own timing checks
#
# Sourced at the top level of a check, with read_prefix set to the prefix of its variables:
# PREFIX_LIBS, PREFIX_LEFS, PREFIX_DEF, PREFIX_SDC and PREFIX_SPEF. The clocks are propagated
# before the parasitics are read.
foreach lib $::env(${read_prefix}_LIBS) {
  read_liberty $lib
}
foreach lef $::env(${read_prefix}_LEFS) {
  read_lef $lef
}
read_def $::env(${read_prefix}_DEF)
read_sdc $::env(${read_prefix}_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(${read_prefix}_SPEF)
