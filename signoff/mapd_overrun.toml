# Release 1.2 sign-off
name = "mapd-overrun"
include = ["signoff/mapd.limits.toml", "signoff/mapd_power.toml"]
design = "$copy/design.json"

[vars]
copy = "build/overrun/src"

[files]
synth = "build/overrun/synth/mapd.v"
def = "build/overrun/final/mapd.def"
gds = "build/overrun/final/mapd.gds"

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
# mode's share of the period of their chain's clock.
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

# Power at the workload, the goal of release 1.1
[[goal]]
figure = "power_mw"
max = 88

# Targets of the ECO, which the specification derives
[[goal]]
figure = "cells_added"
max = 1250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "nets_rerouted"
max = 2500

# Keep at least half of the port-register skew margin of release 1.1 (48.1 ps)
[[goal]]
figure = "port_skew_ns"
max = 0.049

# Frozen layout of release 1.1
# The registers that the patch adds join existing clock branches as new sinks,
# and the cells of the old read path of apb_prdata[2] are removed with no load
# left. Every other start cell keeps its place, and no clock cell changes.
[frozen]
start = "build/final/mapd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on the final layout of release 1.1; the new registers are new clock sinks and the old apb_prdata[2] read cells are removed"
except = [
  "u_ici.overrun$_SDFF_PP0_",
  "u_ici.tap_epoch[3]$_SDFF_PP0_",
  "u_ici.tap_epoch[4]$_SDFF_PP0_",
  "u_lane[0].lane.llr_read_block[1]$_SDFFE_PP0P_",
  "u_lane[0].lane.overrun$_SDFF_PP0_",
  "u_lane[0].lane.receive_transfers[6]$_SDFFE_PP1P_",
  "u_lane[1].lane.llr_read_block[1]$_SDFFE_PP0P_",
  "u_lane[1].lane.overrun$_SDFF_PP0_",
  "u_lane[1].lane.receive_transfers[6]$_SDFFE_PP1P_",
  "u_lane[2].lane.llr_read_block[1]$_SDFFE_PP0P_",
  "u_lane[2].lane.overrun$_SDFF_PP0_",
  "u_lane[2].lane.receive_transfers[6]$_SDFFE_PP1P_",
  "u_lane[3].lane.llr_read_block[1]$_SDFFE_PP0P_",
  "u_lane[3].lane.overrun$_SDFF_PP0_",
  "u_lane[3].lane.receive_transfers[6]$_SDFFE_PP1P_",
  "u_lms.overrun$_SDFF_PP0_",
  "u_regs.overrun$_SDFFE_PP0P_",
  "u_regs.status_held[129]$_DFFE_PP_",
  "u_regs.status_overrun$_SDFFE_PP0P_",
  "u_regs._3054_",
  "u_regs._3053_",
  "u_regs._2568_",
  "u_regs._2567_",
  "u_regs._2564_",
  "u_regs._2563_",
  "u_regs._2561_",
  "u_regs._2562_",
  "u_regs._2560_",
  "u_regs._2559_",
  "u_regs._2557_",
  "u_regs._2558_",
  "u_regs._3052_",
  "u_regs._2890_",
  "u_regs._2565_",
]
