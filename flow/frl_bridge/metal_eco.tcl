# frl_bridge metal-only fix with spare cells

set eco_dir $::env(ECO_DIR)
set step $::env(METAL_ECO_STEP)
if {$step ni {edit load final}} {
  error "METAL_ECO_STEP must be edit, load or final, not $step"
}
set changed_file [file join $eco_dir 6_1_changed.txt]

if {$step eq "edit"} {

  # Read the released database
  source [file join [file dirname [info script]] .. lib.tcl]
  set_thread_count $::env(THREADS)
  read_stage 6_final

  # Edits
  # A fix names spares from spares/spares.txt and the pins that it moves to
  # other nets. Every net that gains or loses a pin counts as changed.
  set touched [dict create]
  proc touch {net} {
    if {![$net isSpecial]} {
      dict set ::touched [$net getName] $net
    }
  }

  # Read the names of the spares
  set ::spares {}
  set channel [open [file join [file dirname [info script]] .. .. spares spares.txt]]
  foreach line [split [read $channel] \n] {
    if {[string match spare_* $line]} {
      lappend ::spares [lindex $line 0]
    }
  }
  close $channel

  # Free a spare: take its inputs off the tie cells
  proc take_spare {name master_pattern} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $name ni $::spares} {
      error "no spare named $name in spares/spares.txt"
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

  # Move one signal pin to a net, which is made if it does not exist
  proc reconnect {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      error "$inst_name has no signal pin $pin_name"
    }
    if {[$inst isDoNotTouch]} {
      error "$inst_name is dont_touch; take a spare with take_spare first"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      puts "eco: made net $net_name"
    } elseif {[$net isSpecial]} {
      error "$net_name is a supply net"
    }
    set driver [$net getFirstOutput]
    if {[$iterm isOutputSignal] && $driver ne "NULL" && $driver ne $iterm} {
      error "$net_name is driven already by [[$driver getInst] getName]"
    }
    set old [$iterm getNet]
    set old_name none
    if {$old ne "NULL"} {
      set old_name [$old getName]
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
    puts "eco: $inst_name/$pin_name from $old_name to $net_name"
  }

  # Put two spare inverters into a net, between its driver and its loads
  proc insert_inverter_pair {net_name first_name second_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    if {[llength [$net getBTerms]] > 0} {
      error "$net_name reaches a port; choose a net inside the block"
    }
    take_spare $first_name INV*
    take_spare $second_name INV*
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0} {
      error "$net_name has no loads"
    }
    foreach load $loads {
      reconnect {*}$load ${second_name}_y
    }
    reconnect $first_name A $net_name
    reconnect $first_name Y ${first_name}_y
    reconnect $second_name A ${first_name}_y
    reconnect $second_name Y ${second_name}_y
  }

  source $::env(METAL_ECO_EDITS)
  if {[dict size $touched] == 0} {
    error "the edits in $::env(METAL_ECO_EDITS) change no net"
  }

  # Unroute the changed nets
  # Their guides stay in the database but do not go into the DEF, so the
  # route below starts from nothing.
  foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      puts "eco: $name keeps $pins pin"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "eco: unrouted $name"
    } else {
      puts "eco: unrouted $name (new, no wiring yet)"
    }
  }

  # Write the patched layout
  # The netlist leaves out the same cells as the final stage's.
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  set patched [file join $eco_dir 6_1_patched]
  write_def $patched.def
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $patched.v
  set channel [open $changed_file w]
  puts $channel [join [dict keys $touched] \n]
  close $channel
  puts "eco: [dict size $touched] changed nets, patched layout in $patched.def"

} elseif {$step eq "load"} {

  # Turn the spliced DEF into a database
  # The DEF carries no dont_touch, so the spares and trunk cells lose it.
  source [file join [file dirname [info script]] .. lib.tcl]
  read_kit_lefs
  read_def [file join $eco_dir 6_final.def]
  write_db [file join $eco_dir 6_final.odb]

} else {

  # Read the fixed layout as the final stage reads its own
  set ::env(LAYOUT_DIR) $eco_dir
  set ::env(STAGE_INPUT) 6_final
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] setup.tcl]

  # Read the scan link exceptions
  set scan_sdc [file join [file dirname [info script]] .. .. constraints func_scan.sdc]
  tee -variable sdc_messages "read_sdc $scan_sdc"
  if {[regexp -nocase {warning} $sdc_messages]} {
    error "warnings in $scan_sdc"
  }
  set_propagated_clock [all_clocks]

  # Check the wiring and supplies
  set faults [$::env(WIRING_CHECK)]
  if {$faults > 0} {
    error "$faults wiring faults in the fixed layout"
  }
  check_supplies

  # Take the netlist of the edit step
  # It was written from the released database after the edits, so it keeps
  # that netlist's order and differs from it only in the edited pins. The
  # route changes no pin, which the splice checks.
  file copy -force [file join $eco_dir 6_1_patched.v] [file join $eco_dir 6_final.v]

  # Extract the parasitics as the final stage does
  extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
  write_spef [file join $eco_dir 6_final.spef]
  read_spef [file join $eco_dir 6_final.spef]

  # Time the changed nets
  set channel [open $changed_file]
  set changed [split [string trim [read $channel]] \n]
  close $channel
  foreach name $changed {
    set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    if {[llength $pins] == 0} {
      puts [format "eco: %-30s no loads" $name]
      continue
    }
    foreach corner {ss ff} delay {max min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        puts [format "eco: %-30s %s %s untimed" $name $corner [dict get {max setup min hold} $delay]]
        continue
      }
      puts [format "eco: %-30s %s %s slack %.1f ps" $name $corner \
        [dict get {max setup min hold} $delay] [get_property [lindex $paths 0] slack]]
    }
  }
}
