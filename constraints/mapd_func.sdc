# MAPD functional mode

# Clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk_core pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core pclk}]

# Test mode
# Hold scan_en low because this file times the functional mode, and shift is timed by mapd_shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10% because their Liberty views are typical-only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

# clk_core: spine
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 [get_ports spine_*]
set_input_delay {*}$core_outside -min 0 [get_ports spine_*]

# clk_core: neighbor decisions
set_input_delay {*}$core_outside -max 550 [get_ports {left_dec_in* right_dec_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {left_dec_in* right_dec_in*}]
set_output_delay {*}$core_outside -max 550 [get_ports {left_dec_out* right_dec_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {left_dec_out* right_dec_out*}]

# clk_core: LLR output
set_output_delay {*}$core_outside -max 400 [get_ports llr_*]
set_output_delay {*}$core_outside -min 0 [get_ports llr_*]

# clk_core: scan chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# pclk: APB
set apb_outside [at_mean_arrival pclk]
set apb_in {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
set apb_out {apb_prdata* apb_pready apb_pslverr}
set_input_delay {*}$apb_outside -max 2500 [get_ports $apb_in]
set_input_delay {*}$apb_outside -min 0 [get_ports $apb_in]
set_output_delay {*}$apb_outside -max 2500 [get_ports $apb_out]
set_output_delay {*}$apb_outside -min 0 [get_ports $apb_out]

# pclk: scan chain 15
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Clock crossings
# Bound each crossing to one clk_core period, so that a held word settles well before its
# request has passed the two-stage synchronizer on the other side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Drop hold on the crossings, because the clocks are asynchronous and no edge pairs them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Asynchronous resets
# Give each reset pin a zero delay on its own clock, so that the first stage of its
# synchronizer counts as a constrained endpoint for the router's checks too.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$apb_outside 0 [get_ports rst_apb_n]
# Bound the reset pins to one clk_core period, because they are asynchronous at the pin and
# reach only the first stage of their synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# Drop hold on the reset pins, as they have no clock to pair an edge with.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
