# Timing model of one corner

# Read the final layout at this corner alone
# A second corner in the session would give this corner's model the other
# corner's clock-to-output times.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the
# model, and again at the top.
set ::mapd_corner $::env(HANDOFF_CORNER)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "model: $::env(HANDOFF_CORNER) from [file tail $::env(HANDOFF_SDC)]"

# Write the model
set lib $::env(HANDOFF_LIB)
write_timing_model -library_name mapd_$::env(HANDOFF_CORNER) -cell_name mapd $lib

# Give the cell the die's area
# The model is written with the area of the instances alone, but the top
# gives the block its whole outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [format %.4f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
set file [open $lib]
set text [read $file]
close $file
if {![regsub {(cell \("mapd"\) \{\s*area : )([0-9.]+);} $text "\\1$area;" text]} {
  error "model: no area of the cell mapd in $lib"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "model: [file tail $lib], area $area um2, [file size $lib] bytes"
