# Clock tree levels of one domain

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

# Check the inputs
foreach name {CHECK_SDC CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_levels: FAIL, $name is not set"
    exit 1
  }
}
set corner [string tolower $::env(CHECK_CORNER)]
set clock_name [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "core_clk"}]
set have_odb [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""}]
foreach name {CHECK_ODB CHECK_DEF CHECK_SPEF CHECK_SDC} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
    puts "clock_levels: FAIL, $name $::env($name) does not exist"
    exit 1
  }
}

# Read the layout at one corner
# One corner a session, because a pin's arrival property is the worst over
# every corner that is loaded.
define_corners $corner
read_corner $corner
if {$have_odb} {
  read_db $::env(CHECK_ODB)
  puts "clock_levels: $corner corner, $::env(CHECK_ODB)"
} else {
  read_kit_lefs
  read_def $::env(CHECK_DEF)
  puts "clock_levels: $corner corner, $::env(CHECK_DEF)"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
source [kit_file setRC.tcl]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "clock_levels: parasitics from $::env(CHECK_SPEF)"
} else {
  # Estimate clock wires on M5 as the clock stage does
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_levels: parasitics estimated from placement"
}

# Build the timing graph before reading arrivals
report_worst_slack -max

set block [ord::get_db_block]
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "clock_levels: FAIL, no port net $clock_name"
  exit 1
}

proc arrival {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    error "no pin $pin_name"
  }
  set value [get_property $pins arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no arrival at $pin_name"
  }
  return $value
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Half perimeter of a net's pins
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] || [string match HB* $master]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk the tree from the port
# Each tree cell gets its level, its driver, its arrival and the sinks of
# its output net. A sink is a register or latch clock pin or a macro clock pin.
set nodes {}
set sinks {}
set pending [list [list [$port getNet] 0 $clock_name]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net level parent
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [list $pin_name [$inst getName] $parent $level]
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {![is_tree_cell $inst]} {
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set out_net [$out getNet]
    dict set nodes [$inst getName] [dict create level [expr {$level + 1}] parent $parent \
      in_pin $pin_name out_pin "[$inst getName]/[[$out getMTerm] getName]" net $out_net]
    lappend pending [list $out_net [expr {$level + 1}] [$inst getName]]
  }
}
if {[dict size $nodes] == 0 || [llength $sinks] == 0} {
  puts "clock_levels: FAIL, $clock_name has no tree"
  exit 1
}

# Stop where the port drives sinks itself, before the tree is built
set direct 0
foreach sink $sinks {
  if {[lindex $sink 2] eq $clock_name} {
    incr direct
  }
}
if {$direct > 0} {
  puts "clock_levels: FAIL, no tree: the $clock_name port drives $direct sinks directly"
  exit 1
}

# Describe each tree cell
set node_rows {}
dict for {name node} $nodes {
  set inst [$block findInst $name]
  set net [dict get $node net]
  set loads 0
  set sink_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![dict exists $nodes [[$iterm getInst] getName]]} {
        incr sink_loads
      }
    }
  }
  lassign [location $inst] x y
  set length [net_length $net]
  set in_arrival [arrival [dict get $node in_pin]]
  set out_arrival [arrival [dict get $node out_pin]]
  dict set nodes $name x $x
  dict set nodes $name y $y
  dict set nodes $name in_arrival $in_arrival
  dict set nodes $name out_arrival $out_arrival
  lappend node_rows [list [dict get $node level] $name [[$inst getMaster] getName] $x $y $loads $sink_loads \
    $length $in_arrival $out_arrival [dict get $node parent]]
}

# Print the upper levels in full
# A leaf cell drives sinks alone, and the leaves are summed by level.
puts ""
puts "Tree cells that drive other tree cells ($corner)"
puts [format "%-5s %-44s %-20s %7s %7s %6s %6s %8s %8s %8s" level cell master x y loads sinks "hpwl um" "in ps" "out ps"]
foreach row [lsort -integer -index 0 [lsort -real -index 8 $node_rows]] {
  lassign $row level name master x y loads sink_loads length in_arrival out_arrival
  if {$loads == $sink_loads} {
    continue
  }
  puts [format "%-5d %-44s %-20s %7.1f %7.1f %6d %6d %8.1f %8.1f %8.1f" $level $name $master $x $y $loads $sink_loads $length $in_arrival $out_arrival]
}

puts ""
puts "Leaf cells by level ($corner)"
puts [format "%-5s %6s %8s %10s %10s %10s %10s" level cells sinks "hpwl um" "in min" "in max" "out max"]
set leaf_levels [dict create]
foreach row $node_rows {
  lassign $row level name master x y loads sink_loads length in_arrival out_arrival
  if {$loads != $sink_loads} {
    continue
  }
  if {![dict exists $leaf_levels $level]} {
    dict set leaf_levels $level [list 0 0 0.0 1e9 -1e9 -1e9]
  }
  lassign [dict get $leaf_levels $level] count sink_count wire in_min in_max out_max
  dict set leaf_levels $level [list [incr count] [expr {$sink_count + $sink_loads}] [expr {$wire + $length}] \
    [expr {min($in_min, $in_arrival)}] [expr {max($in_max, $in_arrival)}] [expr {max($out_max, $out_arrival)}]]
}
foreach level [lsort -integer [dict keys $leaf_levels]] {
  lassign [dict get $leaf_levels $level] count sink_count wire in_min in_max out_max
  puts [format "%-5d %6d %8d %10.1f %10.1f %10.1f %10.1f" $level $count $sink_count $wire $in_min $in_max $out_max]
}

# Sort the sinks into groups
# Registers behind a clock gate form the gate's group, macro clock pins one
# group a macro, and the other registers a group a unit.
proc gate_above {name} {
  while {[dict exists $::nodes $name]} {
    if {[string match ICG* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
      return $name
    }
    set name [dict get $::nodes $name parent]
  }
  return ""
}

set groups [dict create]
foreach sink $sinks {
  lassign $sink pin_name inst_name parent level
  set inst [$block findInst $inst_name]
  set gate [gate_above $parent]
  if {[[$inst getMaster] isBlock]} {
    set group "macro [regsub {\.u_macro$} $inst_name {}]"
  } elseif {$gate ne ""} {
    set group "gated [regsub {\.u_clock_gate\.u_icg$} $gate {}]"
  } else {
    set unit [lindex [split $inst_name .] 0]
    if {[string match spare_* $unit]} {
      set unit spares
    } elseif {![string match u_* $unit]} {
      set unit top
    }
    set group "ungated $unit"
  }
  lassign [location $inst] x y
  dict lappend groups $group [list [arrival $pin_name] $x $y $pin_name $level]
}

puts ""
puts "Sink groups ($corner)"
puts [format "%-22s %6s %7s %7s %7s %7s %8s %8s %8s %6s" group sinks "x mean" "y mean" "x sd" "y sd" "min ps" "mean ps" "max ps" levels]
set all_arrivals {}
foreach group [lsort [dict keys $groups]] {
  set entries [dict get $groups $group]
  set count [llength $entries]
  set sum_x 0.0
  set sum_y 0.0
  set sum_a 0.0
  set levels {}
  foreach entry $entries {
    lassign $entry arrival x y pin_name level
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_a [expr {$sum_a + $arrival}]
    lappend levels $level
    lappend all_arrivals [list $arrival $pin_name $group]
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set var_x 0.0
  set var_y 0.0
  foreach entry $entries {
    lassign $entry arrival x y
    set var_x [expr {$var_x + ($x - $mean_x) ** 2}]
    set var_y [expr {$var_y + ($y - $mean_y) ** 2}]
  }
  set sorted [lsort -real -index 0 $entries]
  set levels [lsort -integer -unique $levels]
  puts [format "%-22s %6d %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f %6s" $group $count $mean_x $mean_y \
    [expr {sqrt($var_x / $count)}] [expr {sqrt($var_y / $count)}] [lindex $sorted 0 0] [expr {$sum_a / $count}] \
    [lindex $sorted end 0] [join $levels ,]]
}

# Sum the sinks by the trunk cell or clock gate above them
# A trunk cell is one whose name starts with the clock's name, as the
# trunk list names them.
proc trunk_above {name} {
  while {[dict exists $::nodes $name]} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {[string match ICG* $master] || [string match "${::clock_name}_*" $name]} {
      return $name
    }
    set name [dict get $::nodes $name parent]
  }
  return $::clock_name
}
set by_trunk [dict create]
foreach sink $sinks {
  lassign $sink pin_name inst_name parent level
  dict lappend by_trunk [trunk_above $parent] [arrival $pin_name]
}
puts ""
puts "Sinks by trunk cell or clock gate ($corner)"
puts [format "%-32s %6s %8s %8s %8s %8s %8s" cell sinks "out ps" "min ps" "mean ps" "max ps" "spread"]
foreach name [lsort [dict keys $by_trunk]] {
  set values [lsort -real [dict get $by_trunk $name]]
  set out ""
  if {[dict exists $nodes $name]} {
    set out [format %.1f [dict get $nodes $name out_arrival]]
  }
  puts [format "%-32s %6d %8s %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $out [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Measure each macro's advance on the registers that drive its inputs
puts ""
puts "Macro advance ($corner)"
puts [format "%-20s %8s %10s %14s %10s" macro "clock ps" registers "their mean ps" "advance ps"]
foreach sink $sinks {
  lassign $sink pin_name inst_name
  set inst [$block findInst $inst_name]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set arrivals {}
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_port] || [get_property [get_cells -of_objects $start] is_memory]} {
      continue
    }
    if {[get_property $start is_register_clock]} {
      lappend arrivals [get_property $start arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock_levels: FAIL, no input registers found for $inst_name"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set clock [arrival $pin_name]
  puts [format "%-20s %8.1f %10d %14.1f %10.1f" [regsub {\.u_macro$} $inst_name {}] $clock [llength $arrivals] $mean [expr {$mean - $clock}]]
}

# Trace the earliest and the latest sink stage by stage
# Each stage splits into the wire up to the cell's input and the cell's own
# delay, so that the gates, the wire and the added levels can be told apart.
proc trace {pin_name parent} {
  set path {}
  set name $parent
  while {[dict exists $::nodes $name]} {
    set path [linsert $path 0 $name]
    set name [dict get $::nodes $name parent]
  }
  set previous 0.0
  set wire_sum 0.0
  set cell_sum 0.0
  set gate_sum 0.0
  foreach name $path {
    set node [dict get $::nodes $name]
    set wire [expr {[dict get $node in_arrival] - $previous}]
    set cell [expr {[dict get $node out_arrival] - [dict get $node in_arrival]}]
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    puts [format "  %-44s %-20s %7.1f %7.1f  wire %6.1f  cell %6.1f  at %7.1f" $name $master \
      [dict get $node x] [dict get $node y] $wire $cell [dict get $node out_arrival]]
    set wire_sum [expr {$wire_sum + $wire}]
    if {[string match ICG* $master]} {
      set gate_sum [expr {$gate_sum + $cell}]
    } else {
      set cell_sum [expr {$cell_sum + $cell}]
    }
    set previous [dict get $node out_arrival]
  }
  set last [expr {[arrival $pin_name] - $previous}]
  set wire_sum [expr {$wire_sum + $last}]
  puts [format "  %-44s %-20s %7s %7s  wire %6.1f              at %7.1f" $pin_name sink "" "" $last [arrival $pin_name]]
  puts [format "  %d tree cells: buffers %.1f ps, clock gates %.1f ps, wire %.1f ps" [llength $path] $cell_sum $gate_sum $wire_sum]
}

set ordered [lsort -real -index 0 $all_arrivals]
foreach {label entry} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
  lassign $entry arrival pin_name group
  foreach sink $sinks {
    if {[lindex $sink 0] eq $pin_name} {
      set parent [lindex $sink 2]
      break
    }
  }
  puts ""
  puts [format "%s sink %s (%s) at %.1f ps, %s" [string totitle $label] $pin_name $group $arrival $corner]
  trace $pin_name $parent
}
puts ""
puts [format "clock_levels: %s %s, %d sinks, skew %.1f ps, insertion %.1f ps" $clock_name $corner [llength $sinks] \
  [expr {[lindex $ordered end 0] - [lindex $ordered 0 0]}] [lindex $ordered end 0]]

# Write every tree cell for the records
if {[info exists ::env(CHECK_TSV)] && $::env(CHECK_TSV) ne ""} {
  set file [open $::env(CHECK_TSV) w]
  puts $file [join {level cell master x y loads sinks hpwl_um in_ps out_ps parent} \t]
  foreach row [lsort -integer -index 0 $node_rows] {
    puts $file [join $row \t]
  }
  close $file
}
exit 0
