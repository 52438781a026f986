# frl_bridge metal-only fix with spare cells

set ::env(STAGE_INPUT) 6_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set eco_base [file join $::env(ECO_DIR) 6_final]
file delete -force $eco_base.odb $eco_base.def $eco_base.v $eco_base.drc.rpt

# Read the scan link exceptions
set scan_sdc [file join [file dirname [info script]] .. .. constraints func_scan.sdc]
tee -variable sdc_messages "read_sdc $scan_sdc"
if {[regexp -nocase {warning} $sdc_messages]} {
  error "warnings in $scan_sdc"
}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

# Edits
# A fix names spares from spares/spares.txt and the nets that it changes.
# Every net whose pins change is unrouted and routed again. No cell is
# added, removed or moved, so the base layers stay as they are.
set touched [dict create]
proc touch {net} {
  if {![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# Free a spare: take its inputs off the tie cells
proc take_spare {name master_pattern} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "no spare named $name"
  }
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "$name is a [[$inst getMaster] getName], not $master_pattern"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      error "$name is in use: [[$iterm getMTerm] getName] drives [$net getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "$name is in use: [[$iterm getMTerm] getName] is on [$net getName]"
    }
    touch $net
    $iterm disconnect
  }
  puts "eco: took $name ([[$inst getMaster] getName])"
  return $inst
}

# Put two spare inverters into a net, between its driver and its loads
proc insert_inverter_pair {net_name first_name second_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  if {[llength [$net getBTerms]] > 0} {
    error "$net_name reaches a port; choose a net inside the block"
  }
  set first [take_spare $first_name INV*]
  set second [take_spare $second_name INV*]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "$net_name has no loads"
  }
  set middle [odb::dbNet_create $block ${first_name}_y]
  set output [odb::dbNet_create $block ${second_name}_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$first findITerm A] connect $net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  foreach changed [list $net $middle $output] {
    touch $changed
  }
  puts "eco: $net_name now passes $first_name and $second_name to [llength $loads] loads"
}

# Make the edits
global_route -start_incremental
source $::env(METAL_ECO_EDITS)

# Unroute the changed nets
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets unrouted: [join [dict keys $touched] {, }]"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $eco_base.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
if {![file exists $eco_base.drc.rpt] || [file size $eco_base.drc.rpt] > 0} {
  error "routing left violations, listed in $eco_base.drc.rpt"
}
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults after the metal-only fix"
}
global_connect
check_supplies

# Write the changed layout
write_db $eco_base.odb
write_def $eco_base.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $eco_base.v
puts "eco: wrote $eco_base.odb, .def and .v"

# Time the changed nets
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules] {*}$extract_options
foreach net [dict values $touched] {
  set pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
  foreach corner {ss ff} delay {max min} {
    if {[llength $pins] == 0} {
      continue
    }
    set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] > 0} {
      puts [format "eco: %-40s %s %s slack %.1f ps" [$net getName] $corner \
        [dict get {max setup min hold} $delay] [get_property [lindex $paths 0] slack]]
    }
  }
}
