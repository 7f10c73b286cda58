# Port slack of the block or of its timing model

# Read the layout views and the corner's libraries
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

# Read the hand-off constraints
set ::mapd_corner $::env(CHECK_CORNER)
read_sdc $::env(CHECK_SDC)

# Write the setup and hold slack of every signal port
set result [open $::env(CHECK_RESULT) w]
set count 0
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  puts $result [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] "\t"]
  incr count
}
close $result
puts "check-views: $::env(CHECK_TOP) at $::env(CHECK_CORNER), slack of $count ports"
