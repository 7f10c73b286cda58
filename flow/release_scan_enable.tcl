# Scan enable release for repair

# Release the scan enable for this stage's repair
# The functional constraints hold scan_en at 0, and the timer then checks no
# slew or capacitance on the constant net, while sign-off does. The scan
# enable tree is repaired only with the value released, and the value is
# held again before the stage writes its constraints.
unset_case_analysis [get_ports scan_en]
puts "repair: scan_en released"

# Give scan_en its hold budget of the shift mode
# In shift, sign-off times scan_en from the mean clock arrival of each clock
# to every SE pin and clock-gate test enable, and the flip-flops nearest the
# port see it before their clock. Hold repair needs only the -min delay, and
# without a -max delay the pins keep no setup check at the functional period.
# The placement stage reads the flow's own copy of the constraints, which
# lacks the helper that gives the mean arrival.
if {[info commands at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
puts "repair: scan_en timed for hold from the mean arrival of clk_core and pclk"
