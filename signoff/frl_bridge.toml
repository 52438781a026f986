# 1.0625 GHz block: release 1.3's function with the deskew fix, laid out anew
include = ["signoff/frl_bridge.limits.toml", "signoff/frl_bridge.power.toml"]
design = "design.json"

[files]
synth = "build/synth/frl_bridge.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The 1.0625 GHz block with the status fix and the deskew fix, laid out anew
# from a new synthesis for release 1.3's place. make release-base rebuilds
# release 1.1's final DEF and checks its hash.
[frozen]
start = "build/release-1.1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 1.3's place in the chip floorplan keeps the die, pins and pin order of release 1.1, which releases 1.2 and 1.3 kept; the netlist is a new synthesis of the fixed RTL, whose cells differ throughout, and equivalence proves it equal to that RTL"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan ports, shift mode only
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

[power]
workload = "test=workload,seed=1"

# Clock-domain crossings, func mode
[[crossing]]
scheme = "reset"
from = ["sdi_rst_n"]
to = ["u_sdi_rst_sync.release_stage"]
reason = "the port's release passes the sdi_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.release_stage"]
reason = "the port's release passes the ring_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["frl_rst_n"]
to = ["u_frl_rst_sync.release_stage"]
reason = "the port's release passes the frl_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.release_stage"]
reason = "the port's release passes the core_clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sdi_rst_n"]
reason = "reset assertion is asynchronous and reaches each domain's synchronous reset logic at any time; a register that samples it as it changes settles by the next edge, the reset lasts at least three cycles of the slowest clock it flushes, and its release is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["g_ingress[*].u_ingress.u_fifo.rd_gray", "g_ingress[*].u_ingress.u_fifo.wr_gray", "u_lanes.write_gray", "u_lanes.read_gray", "u_command_sync.ack", "u_command_sync.req", "u_config_sync.ack", "u_config_sync.req", "u_status_sync.ack", "u_status_sync.req", "u_control.link_en", "u_egress.underflow"]
gated_by = ["u_control.link_en", "u_lanes.u_rd_rst_sync.q", "u_lanes.u_wr_rst_sync.q"]
reason = "Gray pointers, handshake requests and acknowledges, the lane FIFO flush and the underflow level each pass a two-stage synchronizer, which the FIFO's own flush clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.release_stage[1]", "u_ring_rst_sync.release_stage[1]", "u_sdi_rst_sync.release_stage[1]", "u_frl_rst_sync.release_stage[1]"]
gated_by = ["u_control.link_en"]
reason = "each side of a FIFO or handshake sees the other side's synchronized reset through a two-stage synchronizer and flushes with it"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold", "u_status_sync.hold", "u_command_sync.hold"]
reason = "the hold register is stable while the request is high, and the destination copies it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["g_ingress[*].u_ingress.u_fifo.storage", "u_lanes.storage"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until the synchronized read pointer frees them"
