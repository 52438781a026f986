# frl_bridge final layout

set ::env(STAGE_INPUT) 5_6_balance
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Read the scan link exceptions
set scan_sdc [constraints_file func_scan.sdc]
tee -variable sdc_messages "read_sdc $scan_sdc"
if {[regexp -nocase {warning} $sdc_messages]} {
  error "warnings in $scan_sdc"
}
set_propagated_clock [all_clocks]

# Fill the rows
# Plain fillers only, because decap cells carry M1 that the routed wires
# do not avoid. Each flavour has its own, to continue its implant.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Write the final views
# The database and the DEF go out before extraction, which drops the
# router's patches.
write_stage 6_final
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] \
  [file join $::env(LAYOUT_DIR) 6_final.v]

# Extract and time the layout
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef [file join $::env(LAYOUT_DIR) 6_final.spef]
read_spef [file join $::env(LAYOUT_DIR) 6_final.spef]
report_stage 6_final
foreach corner {ss tt ff} {
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_group [get_full_name $clock] -path_delay min -corner $corner -group_path_count 1]
    puts [format "worst hold slack %-9s %s %.1f ps" [get_full_name $clock] $corner [get_property [lindex $paths 0] slack]]
  }
}
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
