# frl_bridge layout setup

source [file join [file dirname [info script]] .. lib.tcl]
set_thread_count $::env(THREADS)

# Corners
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_corner $corner
}

# Design
if {[info exists ::env(STAGE_INPUT)]} {
  read_stage $::env(STAGE_INPUT)
} else {
  read_kit_lefs
  read_verilog $::env(NETLIST)
  link_design frl_bridge
}

# Constraints
# Every warning while the constraints are read stops the flow, because a
# name that matches nothing leaves its constraint out without an error.
tee -variable sdc_messages "read_sdc $::env(SDC_FILE)"
set sdc_warnings [regexp -all -inline -line {(?i)^.*warning.*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  error "[llength $sdc_warnings] warnings in $::env(SDC_FILE)"
}

# Wire parasitics
# The kit's values stop at M7. M8 and M9 carry only the grid, but the grid
# check needs a resistance on every layer it uses.
source [kit_file setRC.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells kept out of repair
# RVT is read only for the port drivers that the constraints name. Repair
# keeps to LVT and takes SLVT where timing needs it.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDFL* DHL* DLL* ICG*}
