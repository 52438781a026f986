# frl_bridge leaf balance of the sdi_clk, frl_clk and ring_clk trees

# One tree a run: the make include names the clock, the stage that the run
# reads and the stage that it writes. A run that refuses its routed result
# then starts the next tree from a database that holds none of it.
foreach name {BALANCE_CLOCK BALANCE_INPUT BALANCE_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set ::env(STAGE_INPUT) $::env(BALANCE_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set stage_input [file join $::env(LAYOUT_DIR) $::env(BALANCE_INPUT)]
set stage_base [file join $::env(LAYOUT_DIR) $::env(BALANCE_OUTPUT)]

# Remove an earlier result
file delete -force $stage_base.odb $stage_base.def $stage_base.spef $stage_base.drc.rpt

# Read the scan link exceptions
set scan_sdc [constraints_file func_scan.sdc]
tee -variable sdc_messages "read_sdc $scan_sdc"
if {[regexp -nocase {warning} $sdc_messages]} {
  error "warnings in $scan_sdc"
}
set_propagated_clock [all_clocks]
set clocks [list $::env(BALANCE_CLOCK)]
set corners {ss tt ff}

# Extract the wires as the final stage does
# The timer sees the result only through a SPEF, which is then exactly what
# the final stage and make clock-tree read.
proc extract_wires {} {
  extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
  write_spef $::stage_base.spef
  read_spef $::stage_base.spef
}

# Late arrival of the rising clock edge at a pin at one corner
# The pin goes to the report as an object, because register names hold
# characters that the command line would read.
proc late_arrival {pin corner} {
  set object [get_pins $pin]
  tee -quiet -variable ::arrival_text "report_arrival -scene $corner -digits 3 $object"
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $::arrival_text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}

# Walk a clock's tree from its port
# Every buffer gets its parent, and every buffer that drives registers is
# a leaf with its clock pins.
proc read_tree {clock_name} {
  global parent leaf_pins tree_buffers tree_leaves
  set tree_buffers($clock_name) {}
  set tree_leaves($clock_name) {}
  set queue [list [list [[$::block findBTerm $clock_name] getNet] ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set parent([$inst getName]) $driver
        lappend tree_buffers($clock_name) [$inst getName]
        lappend queue [list [[$inst findITerm Y] getNet] [$inst getName]]
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins] > 0} {
      if {$driver eq ""} {
        error "$clock_name drives clock pins without a buffer"
      }
      set leaf_pins($driver) $pins
      lappend tree_leaves($clock_name) $driver
    }
  }
}

# Read every register's arrival once
# A register's arrival is kept as its offset from its leaf buffer's output,
# which a change above the leaf leaves as it is.
proc read_offsets {clock_name} {
  read_offsets_of $::tree_leaves($clock_name)
}

proc read_offsets_of {leaves} {
  global leaf_pins offset_low offset_high output
  foreach leaf $leaves {
    foreach corner $::corners {
      set out [late_arrival $leaf/Y $corner]
      set output($leaf,$corner) $out
      set arrivals [lmap pin $leaf_pins($leaf) {late_arrival $pin $corner}]
      set offset_low($leaf,$corner) [expr {[tcl::mathfunc::min {*}$arrivals] - $out}]
      set offset_high($leaf,$corner) [expr {[tcl::mathfunc::max {*}$arrivals] - $out}]
    }
  }
}

# Read the leaf outputs again below one buffer, or in the whole tree
proc read_outputs {leaves} {
  foreach leaf $leaves {
    foreach corner $::corners {
      set ::output($leaf,$corner) [late_arrival $leaf/Y $corner]
    }
  }
}

# Skew and insertion at each corner from the leaf outputs
proc tree_figures {clock_name} {
  global output offset_low offset_high
  set figures {}
  set crowd 0.0
  foreach corner $::corners {
    set low {}
    set high {}
    foreach leaf $::tree_leaves($clock_name) {
      lappend low [expr {$output($leaf,$corner) + $offset_low($leaf,$corner)}]
      lappend high [expr {$output($leaf,$corner) + $offset_high($leaf,$corner)}]
    }
    set latest [tcl::mathfunc::max {*}$high]
    set earliest [tcl::mathfunc::min {*}$low]
    lappend figures [expr {$latest - $earliest}] $latest
    set crowd [expr {$crowd + [crowding $low $high $earliest $latest]}]
  }
  lappend figures $crowd
  return $figures
}

# Leaves crowding the earliest or latest arrival
# Where many leaves share the earliest arrival, moving one of them leaves
# the skew as it is. Counting how far each leaf reaches into the last
# half picosecond at either end lets the choice move them one at a time.
proc crowding {low high earliest latest} {
  set total 0.0
  foreach leaf_low $low leaf_high $high {
    set total [expr {$total + max(0.0, $leaf_high - $latest + 0.5) + max(0.0, $earliest + 0.5 - $leaf_low)}]
  }
  return $total
}

proc format_figures {figures} {
  set text {}
  foreach corner $::corners {skew insertion} [lrange $figures 0 5] {
    lappend text [format "%s %.2f/%.1f" $corner $skew $insertion]
  }
  return [join $text ", "]
}

# Score a tree against its figures before the step
# Skew counts relative to its starting value at each corner, so that one
# corner is not bought with another, and insertion counts a little. Any
# figure above its starting value costs far more than any gain, so that a
# step that made one worse is first put right.
proc score {figures start} {
  set total [expr {0.002 * [lindex $figures 6]}]
  foreach value [lrange $figures 0 5] value0 [lrange $start 0 5] weight {1.0 0.01 1.0 0.01 1.0 0.01} {
    set total [expr {$total + $weight * $value / $value0 + 10000.0 * max(0.0, $value - $value0)}]
  }
  return $total
}

# Whether no figure is above its value before the step
proc held {figures start} {
  foreach value [lrange $figures 0 5] value0 [lrange $start 0 5] {
    if {$value > $value0 + 0.005} {
      return 0
    }
  }
  return 1
}

# Cells by row, to find the free sites beside a buffer
proc index_rows {} {
  global row_cells
  array unset row_cells
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach row [array names row_cells] {
    set row_cells($row) [lsort -integer -index 0 $row_cells($row)]
  }
  set ::row_ends {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict set ::row_ends [$box yMin] [$box xMax]
  }
}

# Whether a buffer can grow to a width where it stands
# It grows to the right, which keeps its input pin in place only where the
# cell is not mirrored left to right.
proc fits_in_place {name width} {
  set inst [$::block findInst $name]
  if {[$inst getOrient] ni {R0 MX}} {
    return 0
  }
  set box [$inst getBBox]
  set right [expr {[$box xMin] + $width}]
  if {![dict exists $::row_ends [$box yMin]] || $right > [dict get $::row_ends [$box yMin]]} {
    return 0
  }
  foreach cell $::row_cells([$box yMin]) {
    lassign $cell left cell_right cell_name
    if {$cell_name ne $name && $left < $right && $cell_right > [$box xMin]} {
      return 0
    }
  }
  return 1
}

# Masters a buffer may take
# Other flavours, and other sizes that are no wider or have the free sites
# to grow, so that the cell stays in place, and on whose input pin the
# input net's vias land, so that the net keeps its wires. An exact change
# also keeps the output net's wires, and a flavour keeps every pin. RVT is
# allowed here, because a leaf that drives one to three registers (a
# lockup latch or a synchronizer away from the rest) may need a slower
# buffer than LVT has.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc alternatives {name master_name mode} {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    return {}
  }
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set names {}
  foreach other $::buffer_sizes {
    if {$other ne $size} {
      if {$mode eq "flavour"} {
        continue
      }
      set other_master ${other}_ASAP7_75t_$flavour
      set other_width [[[ord::get_db] findMaster $other_master] getWidth]
      if {![vias_land $name $other_master A]
          || ($mode eq "exact" && ![vias_land $name $other_master Y])
          || ($other_width > $width && ![fits_in_place $name $other_width])} {
        continue
      }
    }
    foreach other_flavour {L R SL} {
      set other_name ${other}_ASAP7_75t_$other_flavour
      if {$other_name ne $master_name} {
        lappend names $other_name
      }
    }
  }
  return $names
}

# Whether the vias on a buffer's pin still land on a new master's pin
# The net then keeps its wires. The check takes the M1 to M2 vias inside the
# old pin shapes and asks that each lies on a shape of the new pin with
# half a via to spare, in a cell that is not mirrored left to right.
proc vias_land {name new_master_name pin_name} {
  set inst [$::block findInst $name]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    return 0
  }
  set old_shapes [placed_shapes $inst [[$inst getMaster] getName] $pin_name]
  set new_shapes [placed_shapes $inst $new_master_name $pin_name]
  set margin [expr {[$::block getDbUnitsPerMicron] * 9 / 1000}]
  set wire [[[$inst findITerm $pin_name] getNet] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set landed 0
  while {1} {
    set operation [$decoder next]
    if {$operation == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$operation != $odb::dbWireDecoder_TECH_VIA || [[$decoder getTechVia] getName] ne "VIA12"} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {![inside $x $y $old_shapes 0]} {
      continue
    }
    if {![inside $x $y $new_shapes $margin]} {
      return 0
    }
    incr landed
  }
  return [expr {$landed > 0}]
}

# A pin's M1 shapes where an instance stands
proc placed_shapes {inst master_name pin_name} {
  lassign [$inst getLocation] left bottom
  set height [[[ord::get_db] findMaster $master_name] getHeight]
  set shapes {}
  foreach shape [pin_shapes $master_name $pin_name] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne "M1"} {
      continue
    }
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    lappend shapes [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]
  }
  return $shapes
}

proc inside {x y shapes margin} {
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {$x >= $x1 + $margin && $x <= $x2 - $margin && $y >= $y1 + $margin && $y <= $y2 - $margin} {
      return 1
    }
  }
  return 0
}

# Shapes of a master's pin
# A net keeps its wires where the changed cell stayed in place and the pin
# has the same shapes in both masters, as in a change of flavour.
proc pin_shapes {master_name pin_name} {
  set shapes {}
  foreach mpin [[[[ord::get_db] findMaster $master_name] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Worst slew at the pins that a buffer drives
# The trees are built to 60 ps at SS, and no change may take a net past
# that or past the slew it already had.
set clock_slew_limit 60.0
proc load_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc set_master {name master_name} {
  replace_cell [get_cells $name] [get_lib_cells */$master_name]
}

# Balance one tree
# Each buffer above a register that lies within the window of the earliest
# or latest arrival at some corner is tried in every master it may take,
# and the change is read at the buffer's own output. The changes are then
# chosen one at a time on the sum of those shifts along each leaf's path,
# and the chosen set is read again on every leaf before it is kept. A round
# that reads no better than the last is put back.
proc balance_tree {clock_name start mode window} {
  global output parent
  set changes {}
  set figures [tree_figures $clock_name]
  set current_score [score $figures $start]
  for {set round 0} {$round < 3} {incr round} {
    set near {}
    foreach corner $::corners {skew insertion} [lrange $figures 0 5] {
      set earliest [expr {$insertion - $skew}]
      foreach leaf $::tree_leaves($clock_name) {
        set low [expr {$output($leaf,$corner) + $::offset_low($leaf,$corner)}]
        set high [expr {$output($leaf,$corner) + $::offset_high($leaf,$corner)}]
        if {$low < $earliest + $window || $high > $insertion - $window} {
          for {set node $leaf} {$node ne ""} {set node $parent($node)} {
            dict set near $node 1
          }
        }
      }
    }

    # Read each alternative's shift at the buffer's output
    set shift [dict create]
    foreach name [dict keys $near] {
      set master_name [get_property [get_cells $name] ref_name]
      set base {}
      foreach corner $::corners {
        lappend base [late_arrival $name/Y $corner]
      }
      set slew_limit [expr {max($::clock_slew_limit, [load_slew $name])}]
      foreach other [alternatives $name $master_name $mode] {
        set_master $name $other
        if {[load_slew $name] > $slew_limit} {
          continue
        }
        set moved {}
        foreach corner $::corners value $base {
          lappend moved [expr {[late_arrival $name/Y $corner] - $value}]
        }
        dict set shift $name $other $moved
      }
      set_master $name $master_name
    }

    # Order the changes on the summed shifts
    # Where no single change gains, a pair may, such as a faster branch
    # whose light leaf takes a slower buffer.
    set options {}
    dict for {name alternatives} $shift {
      foreach other [dict keys $alternatives] {
        lappend options [list $name $other]
      }
    }
    set chosen [dict create]
    set order {}
    set chosen_score $current_score
    while {1} {
      set best ""
      foreach option $options {
        if {[dict exists $chosen [lindex $option 0]]} {
          continue
        }
        set value [score [shifted_figures $clock_name [dict create {*}$chosen {*}$option] $shift] $start]
        if {$value < $chosen_score - 1e-4} {
          set chosen_score $value
          set best [list $option]
        }
      }
      if {$best eq ""} {
        for {set first 0} {$first < [llength $options]} {incr first} {
          set option [lindex $options $first]
          if {[dict exists $chosen [lindex $option 0]]} {
            continue
          }
          foreach second [lrange $options [expr {$first + 1}] end] {
            if {[lindex $second 0] eq [lindex $option 0] || [dict exists $chosen [lindex $second 0]]} {
              continue
            }
            set value [score [shifted_figures $clock_name [dict create {*}$chosen {*}$option {*}$second] $shift] $start]
            if {$value < $chosen_score - 1e-4} {
              set chosen_score $value
              set best [list $option $second]
            }
          }
        }
      }
      if {$best eq ""} {
        break
      }
      foreach option $best {
        dict set chosen {*}$option
      }
      lappend order $best
    }

    # Keep each change or pair in that order that reads better on every leaf
    set kept 0
    foreach group $order {
      set saved [list [array get output] [array get ::offset_low] [array get ::offset_high]]
      set old_masters {}
      foreach change $group {
        lassign $change name other
        lappend old_masters $name [get_property [get_cells $name] ref_name]
        set_master $name $other
      }
      read_outputs $::tree_leaves($clock_name)
      foreach change $group {
        if {[info exists ::leaf_pins([lindex $change 0])]} {
          read_offsets_of [list [lindex $change 0]]
        }
      }
      set trial_figures [tree_figures $clock_name]
      set trial_score [score $trial_figures $start]
      if {$trial_score < $current_score - 1e-4} {
        set figures $trial_figures
        set current_score $trial_score
        foreach change $group {
          lappend changes {*}$change
        }
        incr kept
        puts "balance: $clock_name [join $group {, }], [format_figures $figures]"
      } else {
        foreach {name master_name} $old_masters {
          set_master $name $master_name
        }
        array set output [lindex $saved 0]
        array set ::offset_low [lindex $saved 1]
        array set ::offset_high [lindex $saved 2]
      }
    }
    if {$kept == 0} {
      break
    }
  }
  return $changes
}

# Figures with each leaf moved by the shifts of the chosen changes above it
proc shifted_figures {clock_name chosen shift} {
  global output offset_low offset_high parent
  set figures {}
  set crowd 0.0
  foreach corner $::corners index {0 1 2} {
    set low {}
    set high {}
    foreach leaf $::tree_leaves($clock_name) {
      set moved 0.0
      for {set node $leaf} {$node ne ""} {set node $parent($node)} {
        if {[dict exists $chosen $node]} {
          set moved [expr {$moved + [lindex [dict get $shift $node [dict get $chosen $node]] $index]}]
        }
      }
      lappend low [expr {$output($leaf,$corner) + $offset_low($leaf,$corner) + $moved}]
      lappend high [expr {$output($leaf,$corner) + $offset_high($leaf,$corner) + $moved}]
    }
    set latest [tcl::mathfunc::max {*}$high]
    set earliest [tcl::mathfunc::min {*}$low]
    lappend figures [expr {$latest - $earliest}] $latest
    set crowd [expr {$crowd + [crowding $low $high $earliest $latest]}]
  }
  lappend figures $crowd
  return $figures
}

# Worst hold slack of each tree's registers at each corner
# The constraints are read again for this, so that the derates that the
# tree figures leave out are back.
proc hold_slacks {} {
  read_sdc $::env(SDC_FILE)
  read_sdc $::scan_sdc
  set_propagated_clock [all_clocks]
  set slacks {}
  foreach clock_name {sdi_clk frl_clk ring_clk} {
    foreach corner $::corners {
      set paths [find_timing_paths -path_group $clock_name -path_delay min -corner $corner -group_path_count 1]
      lappend slacks [get_property [lindex $paths 0] slack]
    }
  }
  unset_timing_derate
  return $slacks
}

# Measure the trees and the hold before the step
index_rows
extract_wires
set holds_before [hold_slacks]
foreach clock_name $clocks {
  read_tree $clock_name
  read_offsets $clock_name
  set before($clock_name) [tree_figures $clock_name]
  puts "balance: $clock_name before, [format_figures $before($clock_name)]"
}

# Route the resized cells
# A changed cell stays where it stands, so the router's guides still hold
# for its nets. The global router is left out, because it would take the
# wires off every net of a changed cell, and only the nets on pins whose
# vias no longer land are routed again.
proc route_changes {placed chosen} {
  global block stage_base
  set touched {}
  dict for {name master_name} $chosen {
    set old_master [lindex [dict get $placed $name] 1]
    set inst [$block findInst $name]
    set_master $name $old_master
    foreach pin_name {A Y} {
      if {![vias_land $name $master_name $pin_name]} {
        set net [[$inst findITerm $pin_name] getNet]
        dict set touched [$net getName] $net
      }
    }
    set_master $name $master_name
    if {[$inst getLocation] ne [lindex [dict get $placed $name] 0]} {
      error "changed cell $name has moved"
    }
  }
  check_placement -verbose
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "balance: [dict size $chosen] cells changed, [dict size $touched] nets routed again"
  if {[dict size $touched] > 0} {
    detailed_route -output_drc $stage_base.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    if {![file exists $stage_base.drc.rpt] || [file size $stage_base.drc.rpt] > 0} {
      error "routing left violations, listed in $stage_base.drc.rpt"
    }
  }
  set faults [check_wiring]
  if {$faults > 0} {
    error "$faults wiring faults after the changes"
  }
  set bare 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr bare
    }
  }
  if {$bare > 0} {
    error "$bare nets without wires after the changes"
  }
}

# Make the exact changes first
# Flavours and sizes on whose pins every via lands need no routing, so
# their result is exact. It is kept aside while sizes that need a new
# output net are tried.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set changes {}
foreach clock_name $clocks {
  lappend changes {*}[balance_tree $clock_name $before($clock_name) exact 0.5]
}
route_changes $placed [dict create {*}$changes]
foreach clock_name $clocks {
  set exact($clock_name) [tree_figures $clock_name]
  puts "balance: $clock_name exact, [format_figures $exact($clock_name)]"
}
set exact_changes $changes
set holds_exact [hold_slacks]
write_db $stage_base.exact.odb
write_def $stage_base.exact.def

# Choose sizes that need a new output net, route, and measure again
# The choice reads the routed wires of the old cells, so each pass is
# measured on the new wires before the next one starts from it.
for {set pass 1} {$pass <= 2} {incr pass} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pass_changes {}
  foreach clock_name $clocks {
    lappend pass_changes {*}[balance_tree $clock_name $before($clock_name) any 0.5]
  }
  if {[llength $pass_changes] == 0} {
    break
  }
  lappend changes {*}$pass_changes
  route_changes $placed [dict create {*}$pass_changes]
  extract_wires
  foreach clock_name $clocks {
    read_offsets $clock_name
    puts "balance: $clock_name routed in pass $pass, [format_figures [tree_figures $clock_name]]"
  }
}

# Polish with flavours alone
foreach clock_name $clocks {
  lappend changes {*}[balance_tree $clock_name $before($clock_name) flavour 0.5]
  read_offsets $clock_name
  set after($clock_name) [tree_figures $clock_name]
  puts "balance: $clock_name after, [format_figures $after($clock_name)]"
}
set holds_after [hold_slacks]

# Keep the better of the two results
# The routed result is kept where every tree holds its figures before the
# step and scores at least as well as after the exact changes; else the
# exact result is kept where it holds. No tree's worst hold may fall below
# 5 ps or below its value before the step, whichever is lower.
proc holds_ok {before after} {
  foreach hold_before $before hold_after $after {
    if {$hold_after < min($hold_before, 5.0)} {
      puts [format "balance: worst hold %.1f ps against %.1f ps before" $hold_after $hold_before]
      return 0
    }
  }
  return 1
}
set routed_ok [holds_ok $holds_before $holds_after]
set exact_ok [holds_ok $holds_before $holds_exact]
foreach clock_name $clocks {
  if {![held $after($clock_name) $before($clock_name)]
      || [score $after($clock_name) $before($clock_name)] > [score $exact($clock_name) $before($clock_name)] + 1e-4} {
    set routed_ok 0
  }
  if {![held $exact($clock_name) $before($clock_name)]} {
    set exact_ok 0
  }
}
puts "== $::env(BALANCE_OUTPUT)"
foreach clock_name $clocks {
  puts "balance: $clock_name before [format_figures $before($clock_name)]"
  puts "balance: $clock_name exact  [format_figures $exact($clock_name)]"
  puts "balance: $clock_name routed [format_figures $after($clock_name)]"
}
if {$routed_ok} {
  write_stage $::env(BALANCE_OUTPUT)
  puts "balance: routed result kept, [expr {[llength $changes] / 2}] changes"
} elseif {$exact_ok} {
  file rename -force $stage_base.exact.odb $stage_base.odb
  file rename -force $stage_base.exact.def $stage_base.def
  puts "balance: exact result kept, [expr {[llength $exact_changes] / 2}] changes"
} else {
  file copy -force $stage_input.odb $stage_base.odb
  file copy -force $stage_input.def $stage_base.def
  puts "balance: both results refused, layout left as it was"
}
file delete -force $stage_base.exact.odb $stage_base.exact.def
