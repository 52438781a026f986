# frl_bridge metal-only fix, route of the changed nets

source [file join [file dirname [info script]] .. lib.tcl]
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)

# Read the patched layout
# The DEF is read, not the database, whose guides would keep the changed
# nets on their old layers. The database also crashes the router here.
read_kit_lefs
read_def [file join $eco_dir 6_1_patched.def]
set block [ord::get_db_block]
set channel [open [file join $eco_dir 6_1_changed.txt]]
set changed [split [string trim [read $channel]] \n]
close $channel

# Turn a net's wiring into special wires and vias
# The router moves the wires of regular nets to make way, neighbours and
# clock trunks included, but leaves special wiring where it is.
proc hold_net {net} {
  set wire [$net getWire]
  set count 0
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $count
}

# Hold every other net
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "eco: held $held nets as special wiring, $shapes wires and vias"

# Block the tracks beside clock wires
# A new wire beside a clock wire couples to it and moves the tree's delays,
# although no clock wire moves. For this route alone, each clock wire on M2
# to M7 is widened by one track pitch on every side as a blockage on its own
# layer, so the new wires keep at least one free track from every clock net.
# Crossings on the next layer cannot all be avoided: a clock wire on M3 runs
# across the spare row of group g22.
set blocked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < 2} {
        continue
      }
      set pitch [$layer getPitch]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]
      incr blocked
    }
  }
}
puts "eco: blocked the tracks beside $blocked clock wires"

# Route the changed nets on the lowest layers that close
# Each round raises the top layer by one for the nets that did not close
# in the round before, and holds the nets that did, so that a later round
# cannot move them. Each round writes its own DEF, from which the splice
# takes the nets that closed in it.
set pending $changed
set layers [open [file join $eco_dir 6_2_layers.txt] w]
foreach top {M3 M4 M5 M6 M7} {
  set_routing_layers -signal M2-$top -clock M2-$top
  puts "eco: routing [llength $pending] nets on M2-$top"
  global_route -allow_congestion -critical_nets_percentage 0
  set report [file join $eco_dir 6_2_route_$top.drc.rpt]
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top

  # Find the nets that did not close
  # A net fails on a violation that names it or a fault in its wiring. A
  # violation between a held net and a clock-track blockage only shows where
  # the blockage overlaps wiring that is already there, and is counted apart.
  set failed {}
  set beside_blockage 0
  set other {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set names_changed 0
    foreach source $sources {
      set name [string range $source [string length net:] end]
      if {[string match net:* $source] && $name in $changed} {
        set names_changed 1
        if {$name in $pending && $name ni $failed} {
          lappend failed $name
        }
      }
    }
    if {$names_changed} {
      continue
    }
    if {[lsearch -glob $sources obstruction:*] >= 0} {
      incr beside_blockage
    } else {
      lappend other $line
    }
  }
  close $channel
  if {[llength $other] > 0} {
    error "[llength $other] violations in $report name neither a changed net nor a blockage, first: [lindex $other 0]"
  }
  puts "eco: $beside_blockage violations between held nets and the clock-track blockages, not counted"
  tee -variable wiring "$::env(WIRING_CHECK) -verbose"
  foreach line [split $wiring \n] {
    foreach name $pending {
      if {$name ni $failed && [lsearch -exact [split $line] $name] >= 0} {
        lappend failed $name
      }
    }
  }

  # Keep the nets that closed
  write_def [file join $eco_dir 6_2_route_$top.def]
  foreach name $pending {
    if {$name in $failed} {
      continue
    }
    set used {}
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      set shape [odb::dbShape]
      set iterator [odb::dbWireShapeItr]
      $iterator begin [$net getWire]
      while {[$iterator next $shape]} {
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
          if {$layer ni $used} {
            lappend used $layer
          }
        }
      }
    }
    puts "eco: $name closed on M2-$top, wires on [expr {[llength $used] ? [join [lsort $used] { }] : {none}}]"
    puts $layers "$name $top"
    hold_net $net
  }

  # Unroute the rest for the next round
  set pending $failed
  if {[llength $pending] == 0} {
    break
  }
  foreach name $pending {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name does not close on M2-$top"
  }
}
close $layers
if {[llength $pending] > 0} {
  error "[llength $pending] nets do not close on M2-M7: [join $pending {, }]"
}
puts "eco: no violation names a changed net (last report $report)"
