# Parasitics of a routed layout, extracted by OpenROAD from its DEF

# The router's own extraction, with the same rules, gave the final layout of
# run 36 about 13% more capacitance (median of 1,878 nets) than OpenROAD,
# which extracts the layout that sign-off times, and read hold at memory
# inputs up to 14 ps better than sign-off's parasitics did. Everything that
# judges timing on a routed layout (the routed ECO, the hand-off views and
# the own checks that read them) takes this extraction instead. On run 36's
# DEF it wrote the same SPEF as sign-off, byte for byte after the header.

# Read the layout with the kit's LEFs
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set the platform's wire and via resistances
# set_layer_rc takes its units from a library, so one is read first;
# without it the vias would keep no resistance.
read_liberty $::env(EXTRACT_LIB)
source $::env(EXTRACT_SET_RC)
source $::env(EXTRACT_FINAL_SETUP)

# Extract with the rules' model and write the SPEF
define_process_corner -ext_model_index $::env(EXTRACT_RC_MODEL) X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_DEF)] to [file tail $::env(EXTRACT_SPEF)], model $::env(EXTRACT_RC_MODEL) of [file tail $::env(EXTRACT_RULES)]"
