# frl_bridge floorplan

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Measure the netlist with every flop already in its scan version
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_exempt $inst]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 2:1 die for 52 % starting utilization
# The core sits 2.16 um (8 rows, 40 sites) inside the die, so its corners lie
# on the row, site and M4 track grids at once. The die height h solves
# (2h - 2m)(h - 2m) = core area for that margin m. The core height is then
# rounded to two rows, which keeps the utilization within 0.3 points.
set utilization 0.52
set margin 2.16
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_target))) / 4}]
set core_height [format %.3f [expr {round(($die_height - 2 * $margin) / 0.54) * 0.54}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set die_width [format %.3f [expr {2 * $die_height}]]
set core_width [format %.3f [expr {$die_width - 2 * $margin}]]

# Take a given die instead
# A speed grade is a drop-in for a released block, so it keeps that die and
# core, and the netlist has to fit them within half a point of 52 %.
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
  set die_width [format %.3f $die_width]
  set die_height [format %.3f $die_height]
  set core_width [format %.3f [expr {$die_width - 2 * $margin}]]
  set core_height [format %.3f [expr {$die_height - 2 * $margin}]]
  set given [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($given - 100 * $utilization) > 0.5} {
    error [format "utilization %.2f %% in the given %s x %s um die, outside 52 +- 0.5 %%" $given $die_width $die_height]
  }
}
puts [format "cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f %%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [kit_file openRoad make_tracks.tcl]

# Scale the bands of a 250 um core
set scale [expr {$core_width / 250.0}]
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
proc band {x} {
  return [expr {$::core_left + $::scale * $x}]
}
proc snap {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

# Place the reassembly stack
# Macro corners go on the 48 nm M4 track pitch vertically, because the pins
# are 24 nm squares on M4 that have to meet tracks.
set buffer_width 16.72
set buffer_height 84.0
set channel 20.0
set stack_width [expr {4 * $buffer_width + 2 * $channel}]
set stack_left [snap [expr {([band 35] + [band 145] - $stack_width) / 2}] 0.054]
set stack_bottom [snap [expr {$core_bottom + ($core_height - $buffer_height) / 2}] 0.048]
set stack {
  u_rb0 MY 0
  u_rb2 R0 1
  u_rb1 MY 2
  u_rb3 R0 3
}
foreach {tag orient slot} $stack {
  set x [expr {$stack_left + $slot * $buffer_width + ($slot + 1) / 2 * $channel}]
  set macro [find_macros fakeram_256x128 $tag]
  if {[llength $macro] != 1} {
    error "expected one fakeram_256x128 under $tag, found [llength $macro]"
  }
  place_macro -macro_name [$macro getName] -location [list $x $stack_bottom] -orientation $orient -exact
}

# Place the staging pair flush with the north and south core edges
set stage_width 33.25
set stage_height 46.8
set stage_left [snap [expr {([band 170] + [band 205] - $stage_width) / 2}] 0.054]
foreach {tag y} [list u_stage0 [snap [expr {$core_top - $stage_height}] 0.048] u_stage1 $core_bottom] {
  set macro [find_macros fakeram7_64x256 $tag]
  if {[llength $macro] != 1} {
    error "expected one fakeram7_64x256 under $tag, found [llength $macro]"
  }
  place_macro -macro_name [$macro getName] -location [list $stage_left $y] -orientation R0 -exact
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows and add taps
# Row pieces under 14 um are dropped, because the tap cells do not fit the
# 30 um rule there and short rows only trap cells.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 24 -halo_width_x 2.0 -halo_width_y 1.08 -row_min_width 14

# Place the pins at their written positions
# The lists in pins/ fix every signal pin, because the PHY abuts the east edge
# and the SDI receiver is designed against the west one. A port missing from
# the lists, a listed port that the netlist lacks, or two pins closer than one
# track stop the floorplan.
set pin_dir [file join [file dirname [info script]] .. .. pins]
set die [$block getDieArea]
set listed [dict create]
foreach edge {west east north south} {
  set path [file join $pin_dir $edge.txt]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set previous ""
  set count 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] ||
        ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
      error "$path: cannot read line '$line'"
    }
    lassign $fields name layer position x y
    if {abs($position - ($edge in {west east} ? $y : $x)) > 0.0005} {
      error "$path: position of $name does not match its centre"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "$path lists $name, which is not a port of the block"
    }
    if {[dict exists $listed $name]} {
      error "$name is listed on the [dict get $listed $name] and the $edge edge"
    }

    # Check the order and spacing along the edge
    set along [expr {$edge in {west east} ? -$position : $position}]
    if {$previous ne "" && $along - [lindex $previous 1] < 0.048 - 1e-6} {
      error "$name at $position um collides with [lindex $previous 0] or comes before it on the $edge edge"
    }
    set previous [list $name $along]

    # Place it with the least shape that the router accepts
    set size [expr {$edge in {west east} ? {0.084 0.024} : {0.024 0.084}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size

    # Check that it touches its edge at the written centre, on a track
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      west {set touches [expr {[$box xMin] == [$die xMin]}]}
      east {set touches [expr {[$box xMax] == [$die xMax]}]}
      north {set touches [expr {[$box yMax] == [$die yMax]}]}
      south {set touches [expr {[$box yMin] == [$die yMin]}]}
    }
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set on_track [expr {$edge in {west east} ?
      [lsearch -exact -integer [$grid getGridY] [expr {([$box yMin] + [$box yMax]) / 2}]] >= 0 :
      [lsearch -exact -integer [$grid getGridX] [expr {([$box xMin] + [$box xMax]) / 2}]] >= 0}]
    if {abs($centre_x - $x) > 0.0005 || abs($centre_y - $y) > 0.0005} {
      error [format "%s placed at (%.3f, %.3f), written (%s, %s)" $name $centre_x $centre_y $x $y]
    }
    if {!$touches} {
      error "$name at ($x, $y) does not touch the $edge edge of the die"
    }
    if {!$on_track} {
      error "$name at ($x, $y) is off the $layer tracks"
    }
    dict set listed $name $edge
    incr count
  }
  puts "pins: $count placed on the $edge edge from [file tail $path]"
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
if {[llength $unlisted] > 0} {
  error "[llength $unlisted] ports are in no pin list: [lrange $unlisted 0 9]"
}

# Swap in scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Hold each link's ingress FIFO to its part of the west band
# The 1.33 GHz grade sets INGRESS_BAND, because at 750 ps the placer draws
# the ingress FIFOs out of the band towards deskew. The band is split into
# four strips, link 0 north to link 3 south, in the order of the SDI pins.
# The groups are made after the swap, which replaces the flops.
proc ingress_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "PORT"
}

if {[info exists ::env(INGRESS_BAND)] && $::env(INGRESS_BAND) eq "1"} {

  # Take each link's registers by name
  set link_of [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^g_ingress\[([0-3])\]\.u_ingress\.} [string map {\\ ""} [$inst getName]] -> link]} {
      dict set link_of $inst $link
    }
  }

  # Add the logic between them
  # Synthesis keeps no names for gates, so a gate joins a link when every
  # gate or register that drives it belongs to that link, or when every
  # pin that it drives does. The first takes the read multiplexers and the
  # second the next-state logic of the storage and the pointers, whose
  # inputs also come from the reset and from deskew. Tie cells count for
  # neither.
  set joined 1
  set rounds 0
  while {$joined > 0} {
    set joined 0
    incr rounds
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $link_of $inst] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"
          || [string match TIE* [$master getName]] || [is_flop [$master getName]] || [is_scan_flop [$master getName]]} {
        continue
      }
      set sources {}
      set sinks {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set driver [ingress_driver $iterm]
          if {$driver eq "" || ($driver ne "PORT" && [string match TIE* [[$driver getMaster] getName]])} {
            continue
          }
          lappend sources [expr {$driver ne "PORT" && [dict exists $link_of $driver] ? [dict get $link_of $driver] : "-"}]
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
              set sink [$load getInst]
              lappend sinks [expr {[dict exists $link_of $sink] ? [dict get $link_of $sink] : "-"}]
            }
          }
          if {[llength [[$iterm getNet] getBTerms]] > 0} {
            lappend sinks "-"
          }
        }
      }
      foreach side [list $sources $sinks] {
        set links [lsort -unique $side]
        if {[llength $links] == 1 && $links ne "-"} {
          dict set link_of $inst $links
          incr joined
          break
        }
      }
    }
  }

  # Make one region and group a link
  set band_right [snap [band 35] 0.054]
  set strip_height [snap [expr {$core_height / 4}] 0.27]
  set dbu [$block getDbUnitsPerMicron]
  for {set link 0} {$link < 4} {incr link} {
    set strip_top [expr {$core_top - $link * $strip_height}]
    set strip_bottom [expr {$link == 3 ? $core_bottom : $strip_top - $strip_height}]
    set region [odb::dbRegion_create $block ingress$link]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
      [expr {round($band_right * $dbu)}] [expr {round($strip_top * $dbu)}]
    set group [odb::dbGroup_create $region ingress$link]
    set registers 0
    set gates 0
    set area 0.0
    dict for {inst member} $link_of {
      if {$member != $link} {
        continue
      }
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[is_scan_flop [$master getName]] || [is_flop [$master getName]]} {
        incr registers
      } else {
        incr gates
      }
    }
    if {$registers == 0} {
      error "no register of link $link's ingress found for its band"
    }
    set strip_area [expr {($band_right - $core_left) * ($strip_top - $strip_bottom)}]
    puts [format "ingress band: link %d, %d registers and %d gates, %.1f um2 in %.1f um2 (x %.2f to %.2f, y %.2f to %.2f um)" \
      $link $registers $gates $area $strip_area $core_left $band_right $strip_bottom $strip_top]
  }
  puts "ingress band: gates joined in $rounds rounds"
}

write_stage 1_floorplan
report_stage 1_floorplan
