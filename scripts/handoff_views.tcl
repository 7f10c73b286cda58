# Abstract of the final layout

# Read the final layout
# Its parasitics are extracted from the final DEF by scripts/extract_spef.tcl.
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "views: [$block getName], [llength [$block getInsts]] instances, [llength [$block getBTerms]] block pins"

# Write the abstract
# Each layer that the block uses is blocked over the whole die, and the
# supply pins keep their M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
puts "views: abstract in [file tail $::env(HANDOFF_ABSTRACT)]"
