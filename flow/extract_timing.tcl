# Extraction for timing in an ECO

# The layout goes out as DEF to OpenROAD's extraction (scripts/extract_spef.tcl),
# whose SPEF equals sign-off's; the router's own extraction read about 13%
# more capacitance and hold at memory inputs up to 14 ps better.
set ::extract_flow_dir [file normalize [file dirname [info script]]]

proc extract_for_timing {file} {
  set def [file rootname $file].def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set log [file rootname $file]_extract.log
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_LIB) [lindex $::env(LIB_FILES) 0]
  set ::env(EXTRACT_SET_RC) $::env(SET_RC_TCL)
  set ::env(EXTRACT_FINAL_SETUP) [file join $::extract_flow_dir final_setup.tcl]
  set ::env(EXTRACT_RC_MODEL) 0
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  set ::env(EXTRACT_SPEF) $file
  if {[catch {exec $::env(MAPD_EXTRACTOR) -exit -no_init -no_splash [file join $::extract_flow_dir .. scripts extract_spef.tcl] > $log 2>@1} message]} {
    error "extract: the extraction of [file tail $def] failed ($message), log in $log"
  }
  if {![file exists $file]} {
    error "extract: the extraction wrote no [file tail $file], log in $log"
  }
  read_spef $file
  puts "extract: [file tail $file] extracted from [file tail $def]"
}
