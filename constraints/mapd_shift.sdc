# MAPD scan shift mode

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk_core pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core pclk}]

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

# clk_core: data ports and scan chains 0 to 14
set core_outside [at_mean_arrival clk_core]
set core_in {spine_* left_dec_in* right_dec_in* scan_en}
set core_out {llr_* left_dec_out* right_dec_out*}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_out]

# pclk: APB and scan chain 15
set apb_outside [at_mean_arrival pclk]
set apb_in {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}
set apb_out {apb_prdata* apb_pready apb_pslverr scan_out[15]}
set_input_delay {*}$apb_outside -max 4000 [get_ports $apb_in]
set_input_delay {*}$apb_outside -min 0 [get_ports $apb_in]
set_output_delay {*}$apb_outside -max 4000 [get_ports $apb_out]
set_output_delay {*}$apb_outside -min 0 [get_ports $apb_out]

# scan_en also reaches the SE pins of chain 15, so it carries the same budget on pclk
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# Clock crossings
# Bound each crossing to one functional clk_core period, the same bound as in mapd_func.sdc,
# because the clocks stay asynchronous while the chains shift.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Drop hold on the crossings, because no edge pairs the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# Time scan_en at each flip-flop and clock gate against that cell's own clock
# alone, because the port carries a budget on each clock and crosses nothing.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]

# Asynchronous resets
# Bound the reset pins as in mapd_func.sdc, because they are asynchronous at the pin and
# reach only the first stage of their synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# Drop hold on the reset pins, as they have no clock to pair an edge with.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
