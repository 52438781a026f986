# Trial metal-only fix on the release 1.1 layout, not released
include = ["signoff/frl_bridge.limits.toml", "signoff/frl_bridge.power.toml"]
design = "design.json"

[files]
synth = "build/synth/frl_bridge.v"
def = "build/eco/spare-trial/6_final.def"

[frozen]
start = "build/layout/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "a metal-only fix moves no cell and changes only wires and the connections of spares"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the scan chains across clock domains"
