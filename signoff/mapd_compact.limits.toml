# Dragonfish-MAPD limits of the compact derivative: the 1.1 GHz grade, with
# clk_core at 909 ps and every limit of that grade, in a smaller outline. The
# pins keep their names, edges and order.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this ceiling is twice that.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates of the specification (4 and 2 mW at 1.0 GHz), scaled
# with the clock to 1.1 GHz for the power and IR checks.
[power]
macro_mw = { fakeram7_64x256 = 4.4, fakeregfile_64x64 = 2.2 }

# Crossings are bounded by one clk_core period.
[timing]
max_delay_ns = 0.909

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Spine samples
[[timing.port]]
name = "spine_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Neighbor tentative decisions
[[timing.port]]
name = "*_dec_in*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "*_dec_out*"
modes = ["func"]
output_ns = [0.0, 0.55]

# LLRs to the FEC
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan shift ports, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Boundary drive and load on every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput of the workload run
[[goal]]
figure = "bench_llrs_per_cycle"
min = 3.5

# Outline of the compact derivative: 280.26 x 140.13 um, 2:1 with the long
# edge south, about 60% utilization of the release 2.0 netlist's cells and
# macros.
[[goal]]
figure = "die_area_um2"
min = 39272
max = 39274
