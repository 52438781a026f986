# Reassembly buffer macro gate proof

[tasks]
prove
cover
drop_read
drop_write

[options]
prove: mode prove
cover: mode cover
cover: depth 8
drop_read: mode prove
drop_write: mode prove

[engines]
prove: abc pdr
cover: smtbmc z3
drop_read: abc pdr
drop_write: abc pdr

[script]
prove: read_slang --top lp_buffer_gate_check deskew.sv raster.sv sram_256x128.sv lp_clock_gate_open.sv lp_fakeram_256x128.sv lp_buffer_gate_check.sv
cover: read_slang --top lp_buffer_gate_check deskew.sv raster.sv sram_256x128.sv lp_clock_gate_open.sv lp_fakeram_256x128.sv lp_buffer_gate_check.sv
drop_read: read_slang -D DROP_READ --top lp_buffer_gate_check deskew.sv raster.sv sram_256x128.sv lp_clock_gate_open.sv lp_fakeram_256x128.sv lp_buffer_gate_check.sv
drop_write: read_slang -D DROP_WRITE --top lp_buffer_gate_check deskew.sv raster.sv sram_256x128.sv lp_clock_gate_open.sv lp_fakeram_256x128.sv lp_buffer_gate_check.sv
prep -top lp_buffer_gate_check

# LP_RTL gives the folder of the revision's patched units, as an absolute
# path or one relative to this folder
[files]
$LP_RTL/deskew.sv
$LP_RTL/raster.sv
$LP_RTL/sram_256x128.sv
lp_clock_gate_open.sv
lp_fakeram_256x128.sv
lp_buffer_gate_check.sv
