# frl_bridge routing

set step $::env(LAYOUT_STEP)

# Leave out the repair against global routes with ROUTE_REPAIR=0
# This is for a trial folder only. It gives the ECO stage a routed layout
# with misses to repair.
set route_repair [expr {[info exists ::env(ROUTE_REPAIR)] ? $::env(ROUTE_REPAIR) : 1}]
if {$route_repair ni {0 1}} {
  error "ROUTE_REPAIR must be 0 or 1, not $route_repair"
}

set ::env(STAGE_INPUT) [dict get {global 5_2_cts detailed 5_3_groute} $step]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Read the scan link exceptions
set scan_sdc [constraints_file func_scan.sdc]
tee -variable sdc_messages "read_sdc $scan_sdc"
if {[regexp -nocase {warning} $sdc_messages]} {
  error "warnings in $scan_sdc"
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Keep signals on M2 to M7, under the grid's M8 and M9
set_routing_layers -signal M2-M7 -clock M2-M7

if {$step eq "global"} {

  # Keep the core_clk trunk on M5 to M7 at double width and spacing
  # The trunk cells are named after the clock, and the tree builder's own
  # buffers are not. The make include gives the command that holds a net to
  # its layers.
  source $::env(LAYOUT_HOOKS)
  set trunk_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_clk_* [$inst getName]]} {
      lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  route_on_layers $trunk_nets M5-M7
  puts "route: [llength $trunk_nets] trunk nets on M5 to M7"

  # Route on the gcell grid
  # The router stops on any overflow and leaves its congestion map behind.
  global_route -congestion_report_file [file join $::env(LAYOUT_DIR) 5_3_groute_congestion.rpt]
  puts "route: global route without overflow"

  # Repair against the routed wires
  # Setup is repaired first at the slow corner, then hold at every corner
  # with the same 5 ps margin as after the tree.
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$route_repair} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0 {*}$repair_options
    repair_timing -hold -hold_margin 5 {*}$repair_options
  } else {
    puts "route: repair against global routes left out"
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  global_connect
  check_supplies

  estimate_parasitics -global_routing
  write_stage 5_3_groute

} else {

  # Route in detail
  detailed_route -output_drc [file join $::env(LAYOUT_DIR) 5_4_route_drc.rpt] \
    -bottom_routing_layer M2 -top_routing_layer M7
  puts "route: [check_wiring] wiring faults"

  # Check antennas
  # The kit's technology LEF has no antenna rules, so the check finds
  # nothing and no repair follows.
  puts "route: [check_antennas] antenna violations"

  # Write the routed layout
  # The ECO stage repairs what the extracted wires still miss.
  write_stage 5_4_route
  extract_parasitics -ext_model_file [kit_file rcx_patterns.rules] {*}$extract_options
}

# Report the stage
report_stage [dict get {global 5_3_groute detailed 5_4_route} $step]
foreach corner {ss tt ff} {
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_group [get_full_name $clock] -path_delay min -corner $corner -group_path_count 1]
    puts [format "worst hold slack %-9s %s %.1f ps" [get_full_name $clock] $corner [get_property [lindex $paths 0] slack]]
  }
}
report_tns -min -digits 1
