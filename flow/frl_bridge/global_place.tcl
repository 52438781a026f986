# frl_bridge global placement

set ::env(STAGE_INPUT) 2_grid
source [file join [file dirname [info script]] setup.tcl]

# Stop on untimed endpoints and unclocked registers
# Reset and test inputs carry a delay bound and no input delay, so the
# missing-input-delay class is left out.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "the constraints leave paths untimed"
}

# Keep signals on M2 to M7, under the grid's M8 and M9
set_routing_layers -signal M2-M7

# Spread the cells, timing driven
# Repair waits for the next stage, so that this netlist still shows the
# starting utilization.
global_placement -timing_driven -routability_driven -density 0.55 -keep_resize_below_overflow 0

write_stage 3_gplace
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file join $::env(LAYOUT_DIR) 3_gplace.v]
report_stage 3_gplace
