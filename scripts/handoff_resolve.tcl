# Port budgets on the final layout

# Read one corner of the final layout
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
puts "resolve: $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER), [llength [get_cells *]] instances"

# Read the block's constraints behind the built tree
# The budgets follow the tree only once clock_tree_built is set, and the
# clocks are propagated as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Record each reference register and its clock arrival
set result [open $::env(HANDOFF_RESULT) w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "resolve: $name has no reference register ($words)"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $result [join [list clock $name [get_full_name $pin] $early $late] "\t"]
  puts [format "resolve: %-8s %s, early %.2f ps, late %.2f ps" $name [get_full_name $pin] $early $late]
}

# Record the slack of every port under the block's constraints
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count 0
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  if {[get_property $port direction] ni {input output inout}} continue
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $result [join [list port [get_full_name $port] [get_property $port direction] $setup $hold] "\t"]
  incr count
}
close $result
puts "resolve: slack of $count ports"
