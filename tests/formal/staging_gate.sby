# Staging clock gate proof

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 80

# Use pdr for the proof, because k-induction starts from unreachable copy
# states that can wait with the gate closed for any number of cycles.
[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang --top staging_gate_check staging.sv clock_gate_open.sv staging_gate_check.sv
prep -top staging_gate_check

[files]
../../rtl/staging.sv
clock_gate_open.sv
staging_gate_check.sv
