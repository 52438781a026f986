# Staging macro gate proof

[tasks]
prove
cover
drop_read
drop_write

[options]
prove: mode prove
cover: mode cover
cover: depth 12
drop_read: mode prove
drop_write: mode prove

[engines]
prove: abc pdr
cover: smtbmc z3
drop_read: abc pdr
drop_write: abc pdr

[script]
prove: read_slang --top lp_stage_gate_check staging.sv sram_64x256.sv lp_clock_gate_open.sv lp_fakeram7_64x256.sv lp_stage_gate_check.sv
cover: read_slang --top lp_stage_gate_check staging.sv sram_64x256.sv lp_clock_gate_open.sv lp_fakeram7_64x256.sv lp_stage_gate_check.sv
drop_read: read_slang -D DROP_READ --top lp_stage_gate_check staging.sv sram_64x256.sv lp_clock_gate_open.sv lp_fakeram7_64x256.sv lp_stage_gate_check.sv
drop_write: read_slang -D DROP_WRITE --top lp_stage_gate_check staging.sv sram_64x256.sv lp_clock_gate_open.sv lp_fakeram7_64x256.sv lp_stage_gate_check.sv
prep -top lp_stage_gate_check

# LP_RTL gives the folder of the revision's patched units, as an absolute
# path or one relative to this folder
[files]
$LP_RTL/staging.sv
$LP_RTL/sram_64x256.sv
lp_clock_gate_open.sv
lp_fakeram7_64x256.sv
lp_stage_gate_check.sv
