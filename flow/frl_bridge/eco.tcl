# frl_bridge ECO on the routed layout

set ::env(STAGE_INPUT) 5_4_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set constraints_dir [project_file CONSTRAINTS_DIR constraints]
set stage_base [file join $::env(LAYOUT_DIR) 5_5_eco]

# Remove an earlier result
# A failed run must leave no database that make would take as current.
file delete -force $stage_base.odb $stage_base.def $stage_base.rpt $stage_base.drc.rpt

# Make a mode for each sign-off mode and corner
# The flow's own corners stay behind in a mode without constraints, which
# times nothing. The macros' typical view has one name at every corner.
set_mode untimed
set scenes {}
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    set scene ${mode}_$corner
    set libraries [lmap library [get_libs *_[string toupper $corner]_*] {get_name $library}]
    lappend libraries fakeram_256x128 fakeram7_64x256
    set_mode $scene
    define_scene $scene -mode $scene -liberty $libraries
    lappend scenes $scene
  }
}

# Extract the routed wires
# Scenes made after this get no parasitics.
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules] {*}$extract_options

# Read the sign-off constraints
# The port budgets count from a register that the constraints choose by the
# clock arrivals of every corner timed while they are read, and sign-off
# reads one corner at a time on extracted wires. Each mode's clocks
# therefore stay ideal until every mode is read.
set sdc_files(func) {func.sdc func_scan.sdc}
set sdc_files(shift) {shift.sdc}
foreach scene $scenes {
  set_mode $scene
  foreach file $sdc_files([lindex [split $scene _] 0]) {
    tee -variable sdc_messages "read_sdc [file join $constraints_dir $file]"
    if {[regexp -nocase {warning} $sdc_messages]} {
      error "warnings in $file"
    }
  }
  unset_propagated_clock [all_clocks]
}
foreach scene $scenes {
  set_mode $scene
  set_propagated_clock [all_clocks]
}

# Estimate new wires as the router will lay them
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7

# Count the pins over one limit in one scene
proc limit_violations {scene kind} {
  tee -quiet -variable text "report_check_types -scenes $scene -max_$kind -violators"
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Worst hold slack through each scan port in one scene
proc scan_port_holds {scene} {
  set holds [dict create]
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -scene $scene -path_delay min $side $port -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no hold path through $name in $scene"
    }
    dict set holds $name [get_property [lindex $paths 0] slack]
  }
  return $holds
}

# Measure slack and limits in every scene
# The limit counts are held against the timer's own totals, so that a
# report that was not understood cannot pass.
proc measure {} {
  set figures {}
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach {check delay} {setup max hold min} {
      set worst ""
      set paths [find_timing_paths -scene $name -path_delay $delay -sort_by_slack -group_path_count 1]
      if {[llength $paths] > 0} {
        set worst [get_property [lindex $paths 0] slack]
      }
      set ends {}
      foreach path [find_timing_paths -scene $name -path_delay $delay -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set pin [get_full_name [get_property $path endpoint]]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
          dict set ends $pin $slack
        }
      }
      dict set figures $name ${check}_worst $worst
      dict set figures $name ${check}_total [tcl::mathop::+ 0.0 {*}[dict values $ends]]
    }
    foreach kind {slew capacitance fanout} {
      dict set figures $name $kind [limit_violations $name $kind]
    }
    if {[string match shift_* $name]} {
      dict set figures $name scan_ports [scan_port_holds $name]
    }
  }
  foreach {kind total} [list slew [sta::max_slew_violation_count] \
                          capacitance [sta::max_capacitance_violation_count] \
                          fanout [sta::max_fanout_violation_count]] {
    set counted [tcl::mathop::+ {*}[lmap name [dict keys $figures] {dict get $figures $name $kind}]]
    if {($counted > 0) != ($total > 0)} {
      error "max $kind: the timer counts $total violations, the reports $counted"
    }
  }
  return $figures
}

# Name the kinds of miss in the sign-off scenes
# Hold counts as missed below the aim of 5 ps, so that the layout leaves
# that much for the step to sign-off's extraction and for a later fix by
# metal alone.
set hold_aim 5.0

# Scan port hold aim
# In shift mode the scan ports count from one core_clk register, so a scan
# port path whose hold slack at FF is small sets how closely the chip must
# drive the four clock ports (make shift-clock-window). Each scan port keeps
# 35 ps of hold in shift mode, which leaves a window of about 30 ps on
# sign-off's parasitics.
set scan_port_hold 35.0
proc misses {figures scenes {hold_floor ""}} {
  if {$hold_floor eq ""} {
    set hold_floor $::hold_aim
  }
  set found {}
  foreach scene $scenes {
    foreach check {setup hold} {
      set worst [dict get $figures $scene ${check}_worst]
      set aim [expr {$check eq "hold" ? $hold_floor : 0.0}]
      if {$worst ne "" && $worst < $aim} {
        lappend found $check
      }
    }
    foreach kind {slew capacitance fanout} {
      if {[dict get $figures $scene $kind] > 0} {
        lappend found $kind
      }
    }
    if {$hold_floor > 0 && [dict exists $figures $scene scan_ports]} {
      dict for {port slack} [dict get $figures $scene scan_ports] {
        if {$slack < $::scan_port_hold} {
          lappend found scan_ports
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Format one row of figures for each scene
proc figure_rows {figures scenes layout} {
  set rows {}
  foreach scene $scenes {
    lassign [split $scene _] mode corner
    set row [dict get $figures $scene]
    set slacks {}
    foreach check {setup hold} {
      set worst [dict get $row ${check}_worst]
      lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [dict get $row ${check}_total]
    }
    lappend rows [format "%-6s %-6s %-7s %9s %10.1f %9s %10.1f %6d %6d %6d" $mode $corner $layout {*}$slacks \
      [dict get $row slew] [dict get $row capacitance] [dict get $row fanout]]
  }
  return $rows
}
set header [format "%-6s %-6s %-7s %9s %10s %9s %10s %6s %6s %6s" \
  mode corner layout setup "setup TNS" hold "hold TNS" slew cap fanout]

# Note every cell and its master
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Time the routed layout
set before [measure]
set masters_before [cell_masters]
set missed [misses $before $scenes]
puts "eco: before repair, slacks and totals in ps"
puts $header
puts [join [figure_rows $before $scenes before] \n]
puts "eco: misses [expr {[llength $missed] ? $missed : "none"}]"

# Options of the repairs that the make include may add
# The router's own options go there, so that this script keeps to the
# commands and options of OpenROAD.
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]

# Delay the scan ports that are short of their hold aim
# One BUFx2 with its wire gives about 10 ps at FF, so a port takes one buffer
# for every 8 ps that it lacks, counted at the worst shift scene.
proc pad_scan_ports {figures} {
  set lacking [dict create]
  foreach scene [dict keys $figures] {
    if {![dict exists $figures $scene scan_ports]} {
      continue
    }
    dict for {port slack} [dict get $figures $scene scan_ports] {
      set short [expr {$::scan_port_hold - $slack}]
      if {$short > 0 && (![dict exists $lacking $port] || $short > [dict get $lacking $port])} {
        dict set lacking $port $short
      }
    }
  }
  dict for {port short} $lacking {
    set count [expr {int(ceil($short / 8.0))}]
    set bterm [[ord::get_db_block] findBTerm $port]
    for {set index 0} {$index < $count} {incr index} {
      set net [$bterm getNet]
      insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name hold -net_name hold_net
    }
    puts [format "eco: %s short of its hold aim by %.1f ps, %d buffers" $port $short $count]
  }
  estimate_parasitics -placement
}

# Repair in rounds
# A round repairs only the kinds that miss, so a clean layout is written
# unchanged. The 3 ps over the hold aim cover the step from estimated wires
# on the new nets to extracted ones, and the picosecond or so by which
# sign-off's own extraction reads hold differently.
set after $before
set round 0
while {[llength $missed] > 0 && $round < 3} {
  incr round
  puts "eco: round $round repairs $missed"
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Size and buffer
  global_route -start_incremental
  if {[lsearch -regexp $missed {slew|capacitance|fanout}] >= 0} {
    repair_design -slew_margin 5 -cap_margin 5
  }
  if {"setup" in $missed} {
    repair_timing -setup -setup_margin 0 {*}$setup_options
  }
  if {"hold" in $missed} {
    repair_timing -hold -hold_margin [expr {$hold_aim + 3.0}] {*}$hold_options
  }
  if {"scan_ports" in $missed} {
    pad_scan_ports $after
  }

  # Legalize the new and resized cells alone
  # Every other placed cell is locked, because the legalizer would otherwise
  # move neighbours and their wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Unroute the nets of new, resized and moved cells
  # Their old wires end where the pins were.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets of changed cells unrouted"

  # Route the changes
  global_route -end_incremental
  global_connect
  check_supplies
  detailed_route -output_drc $stage_base.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  if {![file exists $stage_base.drc.rpt] || [file size $stage_base.drc.rpt] > 0} {
    error "routing left violations, listed in $stage_base.drc.rpt"
  }
  set faults [check_wiring]
  if {$faults > 0} {
    error "$faults wiring faults after routing the ECO"
  }
  puts "eco: [check_antennas] antenna violations"

  # Time the repaired layout
  extract_parasitics -ext_model_file [kit_file rcx_patterns.rules] {*}$extract_options
  set after [measure]
  set missed [misses $after $scenes]
}

# Count the changed cells
set masters_after [cell_masters]
set added 0
set resized 0
set removed 0
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
  }
}
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    incr removed
  }
}

# Report before and after
set lines [list "== 5_5_eco" "slacks and totals in ps, limits as counts of pins" $header]
foreach scene $scenes {
  lappend lines {*}[figure_rows $before $scene before] {*}[figure_rows $after $scene after]
}
foreach scene $scenes {
  if {[dict exists $after $scene scan_ports]} {
    set sorted [lsort -stride 2 -index 1 -real [dict get $after $scene scan_ports]]
    lassign $sorted port worst
    lappend lines [format "scan ports, worst hold in %s after: %.1f ps (%s), aim %.0f ps" $scene $worst $port $scan_port_hold]
  }
}
lappend lines "repair rounds $round, cells added $added, resized $resized, removed $removed"
lappend lines "under the aims: [expr {[llength $missed] ? $missed : "none"}]"
set report [open $stage_base.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Stop on any miss that is left
# Hold between 0 and the aim is reported above and does not stop the flow.
set failed [misses $after $scenes 0.0]
if {[llength $failed] > 0} {
  error "the ECO left misses: $failed"
}

write_stage 5_5_eco
