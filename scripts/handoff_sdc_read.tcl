# Hand-off constraints on the final netlist

# Read one corner of the final netlist
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design mapd

# Read the constraints between markers
# The caller fails on any warning or error between the two lines.
set ::mapd_corner $::env(HANDOFF_CORNER)
puts "sdc-read: begin [file tail $::env(HANDOFF_SDC)] at $::mapd_corner"
read_sdc $::env(HANDOFF_SDC)
puts "sdc-read: end, [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
