# Lane FIFO storage gate proof

[tasks]
prove
cover
drop_group

[options]
prove: mode prove
cover: mode cover
cover: depth 16
drop_group: mode prove

[engines]
prove: abc pdr
cover: smtbmc z3
drop_group: abc pdr

[script]
prove: read_slang --top lp_lane_gate_check sync_2ff.sv lane_fifo.sv lp_clock_gate_open.sv lp_lane_gate_check.sv
cover: read_slang --top lp_lane_gate_check sync_2ff.sv lane_fifo.sv lp_clock_gate_open.sv lp_lane_gate_check.sv
drop_group: read_slang -D DROP_GROUP --top lp_lane_gate_check sync_2ff.sv lane_fifo.sv lp_clock_gate_open.sv lp_lane_gate_check.sv
prep -top lp_lane_gate_check

# LP_RTL gives the folder of the revision's patched units, as an absolute
# path or one relative to this folder
[files]
$LP_RTL/sync_2ff.sv
$LP_RTL/lane_fifo.sv
lp_clock_gate_open.sv
lp_lane_gate_check.sv
