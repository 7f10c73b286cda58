# Abstract and parasitics of the final layout

# Read the final layout
# A library comes first, because set_layer_rc takes its units. Without one
# the platform's via resistances were not applied and the vias came out low.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "views: [$block getName], [llength [$block getInsts]] instances, [llength [$block getBTerms]] block pins"

# Write the abstract
# Each layer that the block uses is blocked over the whole die, and the
# supply pins keep their M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
puts "views: abstract in [file tail $::env(HANDOFF_ABSTRACT)]"

# Set the wire and via resistances of the final report
source $::env(HANDOFF_PLATFORM)/setRC.tcl
source $::env(HANDOFF_FINAL_SETUP)

# Extract each corner's model of the rules
# Corners that take the same model of the rules share one extraction.
set written {}
foreach corner {ss ff} {
  set model $::env(HANDOFF_RC_MODEL_[string toupper $corner])
  set spef $::env(HANDOFF_SPEF_[string toupper $corner])
  if {[dict exists $written $model]} {
    file copy -force [dict get $written $model] $spef
    puts "views: $corner parasitics are the extraction of model $model, copied to [file tail $spef]"
    continue
  }
  define_process_corner -ext_model_index $model X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $spef
  dict set written $model $spef
  puts "views: $corner parasitics from model $model of [file tail $::env(HANDOFF_RCX_RULES)] in [file tail $spef]"
}
