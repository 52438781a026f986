# frl_bridge_fast scan shift mode

# Shift mode is the same in every speed grade
source [file join [file dirname [file dirname [file normalize [info script]]]] shift.sdc]
