# Raster bank gate proof

[tasks]
prove
cover
drop_read
drop_quad

[options]
prove: mode prove
cover: mode cover
cover: depth 8
drop_read: mode prove
drop_quad: mode prove

[engines]
prove: abc pdr
cover: smtbmc z3
drop_read: abc pdr
drop_quad: abc pdr

[script]
prove: read_slang --top lp_raster_gate_check raster.sv lp_clock_gate_open.sv lp_raster_gate_check.sv
cover: read_slang --top lp_raster_gate_check raster.sv lp_clock_gate_open.sv lp_raster_gate_check.sv
drop_read: read_slang -D DROP_READ --top lp_raster_gate_check raster.sv lp_clock_gate_open.sv lp_raster_gate_check.sv
drop_quad: read_slang -D DROP_QUAD --top lp_raster_gate_check raster.sv lp_clock_gate_open.sv lp_raster_gate_check.sv
prep -top lp_raster_gate_check

# LP_RTL gives the folder of the revision's patched units, as an absolute
# path or one relative to this folder
[files]
$LP_RTL/raster.sv
lp_clock_gate_open.sv
lp_raster_gate_check.sv
