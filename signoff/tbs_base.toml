include = "signoff/tbs_base.limits.toml"
design = "designs/tbs_base.json"

[files]
synth = "build/base/synth/synth.v"
def = "build/base/layout/final.def"
gds = "build/base/layout/final.gds"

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
reason = "scan chains are stitched by placement after the first global placement; the RTL ties scan_out low"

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

[power]
workload = "test=workload"
