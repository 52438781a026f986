# Spare cell check

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow lib.tcl]
read_kit_lefs
read_def $::env(CHECK_DEF)
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : [file join $root spares spares.txt]}]
puts "checking $::env(CHECK_DEF) against $spare_list"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

# Read the list and its stated bound
set listed [dict create]
set bound_um ""
set file [open $spare_list]
while {[gets $file line] >= 0} {
  if {[regexp {within ([0-9.]+) um \(Manhattan\)} $line -> value]} {
    set bound_um $value
  }
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
    fail "unread line in the list: $line"
    continue
  }
  dict set listed [lindex $line 0] [lrange $line 1 end]
}
close $file
if {[dict size $listed] == 0} {
  fail "the list names no spare"
}
if {$bound_um eq ""} {
  fail "the list states no distance bound"
}

# Read the pins that a metal-only fix has taken
# Each line names a spare, one of its pins and the net that the fix put the
# pin on. Those pins are held to their nets, and the other pins of every
# spare to the tie rules below. A tie cell is listed where its net has
# gained a load outside the spares.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  puts "used spare pins from $::env(SPARES_USED)"
  set file [open $::env(SPARES_USED)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      fail "unread line in the used list: $line"
      continue
    }
    lassign $line name pin net_name
    if {![dict exists $listed $name]} {
      fail "$name in the used list is not a listed spare"
    } elseif {[dict exists $used $name $pin]} {
      fail "$name/$pin is in the used list twice"
    } else {
      dict set used $name $pin $net_name
    }
  }
  close $file
  if {[dict size $used] == 0} {
    fail "the used list names no spare pin"
  }
}

# Check each listed spare's master, place, orientation and status
set found 0
set misplaced 0
set centers [dict create]
dict for {name entry} $listed {
  lassign $entry master_name x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
    continue
  }
  incr found
  set problems {}
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend problems "cell [[$inst getMaster] getName], listed $master_name"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
    lappend problems [format "at %.3f %.3f, listed %.3f %.3f" [expr {$inst_x / double($dbu)}] \
      [expr {$inst_y / double($dbu)}] $x $y]
  }
  set orient [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]
  if {$orient ne $orientation} {
    lappend problems "orientation $orient, listed $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "status [$inst getPlacementStatus], not fixed"
  }
  if {[llength $problems] > 0} {
    fail "$name: [join $problems {, }]"
    incr misplaced
  }
  regexp {^(spare_g[0-9]+)_} $name -> group
  set box [$inst getBBox]
  dict lappend centers $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Look for spares that the list does not name
set extra 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fail "[$inst getName] is not in the list"
    incr extra
  }
}
if {$found == [dict size $listed] && $misplaced == 0 && $extra == 0} {
  pass "all $found listed spares at their positions and orientations, fixed, none extra"
}

# Check the connections
# An input may only be on a tie cell of its own group, and an output may
# drive nothing. A tie cell may only drive spares of its own group.
set bad_connections 0
set used_found 0
dict for {name entry} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  regexp {^(spare_g[0-9]+)_} $name -> group
  set is_tie [string match TIE* [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $used $name $pin]} {
      incr used_found
      set wanted [dict get $used $name $pin]
      set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$actual ne $wanted} {
        fail "$name/$pin is on $actual, listed as used on $wanted"
        incr bad_connections
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fail "$name/$pin is open"
        incr bad_connections
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getBTerms]] > 0
          || ![string match TIE* [[[$driver getInst] getMaster] getName]]
          || ![string match ${group}_* [[$driver getInst] getName]]} {
        fail "$name/$pin is on [$net getName], not on a tie cell of $group"
        incr bad_connections
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        if {$is_tie} {
          fail "$name/$pin drives nothing"
          incr bad_connections
        }
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [[$other getInst] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
      }
      if {!$is_tie && [llength $loads] > 0} {
        fail "$name/$pin drives [llength $loads] pins ([lindex $loads 0])"
        incr bad_connections
      }
      foreach load $loads {
        if {$is_tie && ![string match ${group}_* $load]} {
          fail "$name/$pin drives $load outside $group"
          incr bad_connections
        }
      }
    }
  }
}
set used_pins [llength [concat {*}[lmap {name pins} $used {dict keys $pins}]]]
if {$used_found != $used_pins} {
  fail "[expr {$used_pins - $used_found}] pins of the used list are not signal pins of their spares"
  incr bad_connections
}
if {$bad_connections == 0 && $used_pins == 0} {
  pass "every spare input on a tie cell of its group, every spare output unloaded"
} elseif {$bad_connections == 0} {
  pass "$used_pins used pins of [dict size $used] spares on their listed nets"
  pass "every other spare input on a tie cell of its group, every other spare output unloaded"
}

# Measure the area share and the reach of the groups
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spare area %.1f um2 of %.1f um2 standard-cell area, %.2f %%" $spare_area $cell_area \
  [expr {100.0 * $spare_area / $cell_area}]]
set group_centers {}
dict for {group boxes} $centers {
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend group_centers [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
set worst 0
set worst_name ""
set registers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || !([string match DFF* $master_name] || [string match SDF* $master_name])} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach center $group_centers {
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
if {$registers == 0 || [llength $group_centers] == 0} {
  fail "no registers or no spare groups to measure"
} elseif {$bound_um ne ""} {
  set message [format "%d registers within %.1f um of a spare group (bound %s um, farthest %s)" \
    $registers [expr {$worst / double($dbu)}] $bound_um $worst_name]
  if {$worst / double($dbu) <= $bound_um} {
    pass $message
  } else {
    fail $message
  }
}

if {$failures > 0} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: all passed"
