# Spare cell list

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow lib.tcl]
read_kit_lefs
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: placing groups on $::env(SPARE_DEF)"

# Group contents, lower row then upper row
# Each row has its own pair of tie cells. ASAP7 has no two-input mux, so
# AO22 with an inverter on the select serves as one.
set group_rows {
  {SDFHx1 SDFHx1 BUFx2 BUFx2 INVx1 INVx1 TIELOx1 TIEHIx1}
  {NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 AOI21xp5 OAI21xp5 AOI22xp5 OAI22xp5
   XOR2xp5 XNOR2xp5 AO22x1 INVx1 INVx1 TIELOx1 TIEHIx1}
}
set suffix _ASAP7_75t_L

# Lattice and dense places
# One group per lattice cell keeps every register within the bound below,
# less a margin for the moves of later legalization.
# The ring node, core control and the packer head carry most of the
# registers that a register-map, status or pacing fix touches, so each gets
# a group of its own at the mean of its registers.
set columns 9
set rows 5
set bound_um 30.0
set legalization_um 2.0
set dense_places {
  ring    {u_ring.*}
  control {u_control.*}
  packer  {u_packer.level* u_packer.issued* u_packer.group_* u_packer.slot_* u_packer.position*}
}

# Collect the rows and the fixed cells in them
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed {}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED COVER LOCKED}} {
    lappend fixed [box_of $inst]
  }
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
    lappend registers [$inst getName] [box_of $inst]
  }
}
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 [lsort -integer -index 1 $row_list]]
puts "spares: [llength $row_list] row segments, [llength $fixed] fixed cells, [expr {[llength $registers] / 2}] registers"

# Index the fixed cells by the rows that they cover
set fixed_by_row [dict create]
foreach box $fixed {
  lassign $box left bottom right top
  foreach segment $row_list {
    lassign $segment x_min y_min x_max y_max
    if {$bottom < $y_max && $top > $y_min && $left < $x_max && $right > $x_min} {
      dict lappend fixed_by_row $y_min $box
    }
  }
}

# Widths of the two rows of a group
set db [ord::get_db]
set row_widths {}
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster $cell$suffix]
    if {$master eq "NULL"} {
      error "no cell $cell$suffix in the kit"
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Free spans of one row segment, between fixed cells and groups already laid
set taken {}
proc free_spans {segment} {
  lassign $segment x_min y_min x_max y_max
  set blocked {}
  set nearby [expr {[dict exists $::fixed_by_row $y_min] ? [dict get $::fixed_by_row $y_min] : {}}]
  foreach box [concat $nearby $::taken] {
    lassign $box left bottom right top
    if {$bottom < $y_max && $top > $y_min && $left < $x_max && $right > $x_min} {
      lappend blocked [list $left $right]
    }
  }
  set spans {}
  set start $x_min
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span left right
    if {$left > $start} {
      lappend spans [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x_max} {
    lappend spans [list $start $x_max]
  }
  return $spans
}

# Nearest legal place for a group, lower left corner on the site grid
# Both rows of the group must be free over the group's width.
proc nearest_place {target_x target_y} {
  set best {}
  set count [llength $::row_list]
  for {set index 0} {$index < $count - 1} {incr index} {
    set lower [lindex $::row_list $index]
    set upper [lindex $::row_list $index+1]
    if {[lindex $upper 1] != [lindex $lower 3]} {
      continue
    }
    set site [lindex $lower 5]
    foreach low [free_spans $lower] {
      foreach high [free_spans $upper] {
        set left [expr {max([lindex $low 0], [lindex $high 0])}]
        set right [expr {min([lindex $low 1], [lindex $high 1])}]
        if {$right - $left < $::group_width} {
          continue
        }
        set origin [lindex $lower 0]
        set x [expr {$target_x - $::group_width / 2}]
        set x [expr {min(max($x, $left), $right - $::group_width)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $left} {
          incr x $site
        }
        if {$x + $::group_width > $right} {
          continue
        }
        set center_x [expr {$x + $::group_width / 2}]
        set center_y [lindex $lower 3]
        set cost [expr {abs($center_x - $target_x) + abs($center_y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $lower $upper]
        }
      }
    }
  }
  return $best
}

# Lattice targets, skipping cells that a macro covers at their centre
set core [$block getCoreArea]
set targets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
    set covered 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend targets [list lattice $x $y]
    }
  }
}
foreach {place patterns} $dense_places {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {name box} $registers {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign $box left bottom right top
        incr sum_x [expr {($left + $right) / 2}]
        incr sum_y [expr {($bottom + $top) / 2}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no register of the $place matches $patterns"
  }
  puts "spares: $place has $count registers"
  lappend targets [list $place [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Lay the groups
set lines {}
set centers {}
set group 0
set area 0
proc lay_group {kind target_x target_y} {
  global lines centers group area taken group_rows suffix db dbu group_width
  set place [nearest_place $target_x $target_y]
  if {$place eq ""} {
    error "no room for a spare group near [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]"
  }
  lassign $place cost x lower upper
  set label [format g%02d $group]
  set kind_index [dict create]
  foreach cells $group_rows segment [list $lower $upper] {
    set cell_x $x
    foreach cell $cells {
      set short [string tolower [regsub {x[0-9p]+$} $cell ""]]
      set index [expr {[dict exists $kind_index $short] ? [dict get $kind_index $short] + 1 : 0}]
      dict set kind_index $short $index
      set master [$db findMaster $cell$suffix]
      lappend lines [format "%-24s %-22s %9.3f %9.3f %s" spare_${label}_${short}_$index $cell$suffix \
        [expr {$cell_x / double($dbu)}] [expr {[lindex $segment 1] / double($dbu)}] [dict get {R0 N MX FS} [lindex $segment 4]]]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      incr cell_x [$master getWidth]
    }
  }
  lappend taken [list $x [lindex $lower 1] [expr {$x + $group_width}] [lindex $upper 3]]
  lappend centers [list [expr {$x + $group_width / 2}] [lindex $lower 3]]
  puts [format "spares: %s %-7s at %7.2f %7.2f um, %5.2f um from its target" $label $kind \
    [expr {$x / double($dbu)}] [expr {[lindex $lower 1] / double($dbu)}] [expr {$cost / double($dbu)}]]
  incr group
}
foreach target $targets {
  lay_group {*}$target
}

# Add groups where a register is still out of reach
# Each round adds a group at the register farthest from every group, until
# all lie within the bound. This fills the channels beside the macros.
proc farthest_register {} {
  set worst {0 "" 0 0}
  foreach {name box} $::registers {
    lassign $box left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set nearest ""
    foreach center $::centers {
      set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $name $x $y]
    }
  }
  return $worst
}
set bound [expr {round(($bound_um - $legalization_um) * $dbu)}]
for {set round 0} {$round < 40} {incr round} {
  lassign [farthest_register] worst worst_name worst_x worst_y
  if {$worst <= $bound} {
    break
  }
  lay_group reach $worst_x $worst_y
}
lassign [farthest_register] worst worst_name
set worst_um [expr {$worst / double($dbu)}]
set area_um2 [expr {$area / double($dbu) / $dbu}]
puts [format "spares: %d groups, %d cells, %.1f um2; farthest register %s at %.1f um (bound %.1f um)" \
  $group [llength $lines] $area_um2 $worst_name $worst_um $bound_um]
if {$worst_um > $bound_um - $legalization_um} {
  error "a register lies [format %.1f $worst_um] um from the nearest spare group, over the bound"
}

# Write the list
set out [open $::env(SPARE_LIST) w]
puts $out "# Generated by scripts/spare_list.tcl (make spares) from the placed layout before the spares, do not edit"
puts $out [format "# %d groups of %d cells, %.1f um2, every register within %.0f um (Manhattan) of a group centre" \
  $group [expr {[llength $lines] / $group}] $area_um2 $bound_um]
puts $out "# name master x_um y_um orientation (DEF)"
foreach line $lines {
  puts $out $line
}
close $out
puts "spares: wrote $::env(SPARE_LIST)"
