# Deskew bank gate proof

[tasks]
prove
cover
drop_capture
drop_write

[options]
prove: mode prove
cover: mode cover
cover: depth 16
drop_capture: mode prove
drop_write: mode prove

[engines]
prove: abc pdr
cover: smtbmc z3
drop_capture: abc pdr
drop_write: abc pdr

[script]
prove: read_slang --top lp_deskew_gate_check deskew.sv lp_clock_gate_open.sv lp_deskew_gate_check.sv
cover: read_slang --top lp_deskew_gate_check deskew.sv lp_clock_gate_open.sv lp_deskew_gate_check.sv
drop_capture: read_slang -D DROP_CAPTURE --top lp_deskew_gate_check deskew.sv lp_clock_gate_open.sv lp_deskew_gate_check.sv
drop_write: read_slang -D DROP_WRITE --top lp_deskew_gate_check deskew.sv lp_clock_gate_open.sv lp_deskew_gate_check.sv
prep -top lp_deskew_gate_check

# LP_RTL gives the folder of the revision's patched units, as an absolute
# path or one relative to this folder
[files]
$LP_RTL/deskew.sv
lp_clock_gate_open.sv
lp_deskew_gate_check.sv
