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
# for release 1.3's place. It keeps the pins and the rest of the logic of
# release 1.1, whose final DEF make release-base rebuilds and checks.
[frozen]
start = "build/release-1.1/6_final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
except = ["u_command_sync.hold*", "u_command_sync.req", "u_ring.slot_data*", "u_ring.slot_index*", "u_ring.command_valid",
          "u_ring.command_op*", "u_ring.command_mask*", "u_ring.cmd_dropped", "u_ring.read_data[4]", "u_control.status[5]",
          "u_control.underflow_last", "u_deskew.reading", "u_deskew.group_ready", "u_deskew.line_error_event",
          "u_deskew.overflow_event*", "u_deskew.g_link*.write_address*", "u_deskew.g_link*.accepting",
          "u_deskew.g_link*.start_valid*", "u_deskew.g_link*.start_entry*", "u_deskew.g_link*.pending_*"]
reason = "release 1.3's place in the chip floorplan keeps release 1.1's die, pins and pin order; the listed registers are those whose next-state logic the status fix changes (the command guard and the underflow status bit) and those of deskew that the deskew fix changes, and the underflow edge register that the status fix removes"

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
