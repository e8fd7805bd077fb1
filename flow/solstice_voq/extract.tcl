# INPUTS
# This runs in OpenROAD, whose extraction matches sign-off's. The layout
# tool's gave the clock trunk about a fifth less capacitance.
foreach variable {EXTRACT_UNITS_LIB EXTRACT_LEFS EXTRACT_DEF EXTRACT_RC EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}

# EXTRACTION
# The kit's via resistances need the units of a Liberty file.
read_liberty $::env(EXTRACT_UNITS_LIB)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source $::env(EXTRACT_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
