include = "signoff/tbs_final_eco1.limits.toml"
design = "designs/tbs_final_eco1.json"

# The final with ECO 1 (fill stall counter): the final's routed database as the
# released scripts rebuild it, changed by the ECO stage (flow/eco1.tcl) and the
# released ECO repair and final stages with the released cells kept.

# Time-outs
# The constraint audit of each mode at SS is the longest session: it searches
# from each of the block's input ports in turn, at about 1.3 s a port on this
# layout. In the clean run of release 1.0 it took 58.2 min (func) and 54.3 min
# (shift) here, and the base's 54.6 and 62.4 min; on a slower machine the base's
# functional audit reached the 60-minute limit. A patience of 3 allows 180 min,
# about three times the longest session measured.
patience = 3

[files]
synth = "build/final_eco1/synth/synth.v"
def = "build/final_eco1/layout/final.def"
gds = "build/final_eco1/layout/final.gds"

# Scan ports in functional mode
# The specification gives them no budget outside scan shift. With scan_en low
# they carry the chain ends, which nothing uses; a nominal 100 ps outside the
# block keeps them timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement, and the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in scan shift the reset pins reach the logic directly"

# Resets seen by the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]", "u_fabric_reset_sync.stage[1]"]
modes = ["func"]
reason = "each domain sees the other's synchronized reset through a two-flop synchronizer, which clears both sides of every handshake"

# Toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snap_req", "u_cdc.err_toggle"]
reason = "snapshot request and bad-return event toggles from the core, each through a two-flop synchronizer and one more stage before its edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ctrl_toggle", "u_cdc.req_seen"]
reason = "counter control request and snapshot acknowledge toggles from the fabric, each through a two-flop synchronizer and one more stage before its edge detector"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_cdc.snap_held", "u_cdc.held_ctrl_seen"]
reason = "snapshot held in the core until acknowledged, and the fabric copies it only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ctrl_held"]
reason = "counter control held in the fabric until done, and the core applies it only on the synchronized request toggle"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]",
  "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ transfers are handled alike, and ERROR and COUNTER_CTRL take only bits 1:0 of a written word"

# ECO 1 against the released final
# The function changes, so netlist and logic can't be kept; the new gate and
# its registers join the clock trees, so clock_tree can't; new cells sit in
# the base layers, so base_layers can't.
[frozen]
start = "build/final/layout/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

# No released cell moves or goes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Cells added: the changed netlist's 269 new registers and cells ahead of
# them, about 80 made by the ECO stage and its repairs; the plan's estimate of
# 500 to 700 before hold repair is the ceiling.
[[goal]]
figure = "cells_added"
max = 700

# Nets rerouted: the first trial of the ECO stage rerouted 884 nets (the frozen
# check on that layout), against about 74,000 in a full reroute; twice that
# leaves room for the repairs.
[[goal]]
figure = "nets_rerouted"
max = 2000

# Setup and hold in every mode and corner, as in release 1.0.1
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
