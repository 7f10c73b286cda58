name = "mapd-compact"
include = ["signoff/mapd_compact.limits.toml", "signoff/mapd_power.toml"]
design = "design.json"

[files]
synth = "build/synth/mapd.v"
def = "build/final/mapd.def"
gds = "build/final/mapd.gds"

[[mode]]
name = "func"
sdc = ["constraints/mapd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mapd_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan ports in functional mode
# The specification budgets the scan ports only in shift. In func they carry
# no data, but the chain ends are still real paths, so they get the shift
# mode's share of the 1.0 GHz period of their chain's clock, kept at 909 ps
# like the other port budgets.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word-aligned and at most 12 bits wide, so the byte offset and the upper write bits are ignored as the interface specifies"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
to = ["u_core_reset_sync.first", "u_apb_reset_sync.first"]
modes = ["shift"]
reason = "in shift the reset pins still reach the first synchronizer stages through their data inputs, since scan_en is timed rather than held"

# Handshakes between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_ack", "u_regs.status_request", "u_regs.status_ack", "u_regs.core_alive"]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the core-alive level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_held"]
reason = "configuration word held stable while its request is up, captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_held"]
reason = "status and counters held stable while their request is up, captured under the synchronized request"

# Power at the workload
# The block's budget since release 1.1; release 2.0 drew 86.9 mW at 1.1 GHz in
# the larger outline.
[[goal]]
figure = "power_mw"
max = 88

# Port registers against the mean clock arrival
# The specification holds them to 40 ps at SS, inside the 50 ps limit, so
# that a later ECO keeps room at the ports ("Clock tree").
[[goal]]
figure = "port_skew_ns"
max = 0.040

# Static drop, the block's share
# The integration notes give the block half of the 3% limit on each rail, the
# chip's grid and bumps the other half.
[[goal]]
figure = "ir_drop_pct"
max = 1.5
