# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow lib.tcl]
read_kit_lefs
read_def $::env(CHECK_DEF)
puts "checking $::env(CHECK_DEF)"

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}
proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set scale [expr {$core_width / 250.0}]

# Check the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set message [format "utilization %.2f %% (target 52 +- 0.5)" $utilization]
if {abs($utilization - 52.0) <= 0.5} {
  pass $message
} else {
  fail $message
}

# Count the spare cells in as well
# They are laid in after placement from the committed list, so this
# netlist does not hold them yet.
set spare_area 0.0
set spare_count 0
set spare_file [open [project_file SPARE_LIST spares/spares.txt]]
while {[gets $spare_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set master [[ord::get_db] findMaster [lindex $line 1]]
  if {[llength $line] != 5 || $master eq "NULL"} {
    fail "unread spare line: $line"
    continue
  }
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr spare_count
}
close $spare_file
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
set message [format "utilization with %d spare cells (%.1f um2) %.2f %% (target 52 +- 0.5)" \
  $spare_count $spare_area $utilization]
if {$spare_count > 0 && abs($utilization - 52.0) <= 0.5} {
  pass $message
} else {
  fail $message
}

# Check the outline
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
set message [format "die %.2f x %.2f um, aspect %.3f (target 2, long axis west to east)" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]
if {abs($aspect - 2.0) <= 0.02} {
  pass $message
} else {
  fail $message
}

# Hold a speed grade to its given die
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  lassign $::env(FLOORPLAN_DIE) given_width given_height
  set message [format "die %.3f x %.3f um as given (%s x %s um)" [expr {$die_right - $die_left}] \
    [expr {$die_top - $die_bottom}] $given_width $given_height]
  if {abs($die_right - $die_left - $given_width) < 0.0005 && abs($die_top - $die_bottom - $given_height) < 0.0005} {
    pass $message
  } else {
    fail $message
  }
}

# Check the macros
# Pins face east when the mean of the signal pins lies right of the centre.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set sum [expr {$sum + [microns [[lindex $shape 1] xCenter]]}]
      incr count
      break
    }
  }
  lassign [box_um [$inst getBBox]] left bottom right top
  return [expr {$sum / $count > ($left + $right) / 2 ? "east" : "west"}]
}
set macro_plan {
  fakeram_256x128 u_rb0 MY east
  fakeram_256x128 u_rb2 R0 west
  fakeram_256x128 u_rb1 MY east
  fakeram_256x128 u_rb3 R0 west
  fakeram7_64x256 u_stage0 R0 west
  fakeram7_64x256 u_stage1 R0 west
}
set boxes {}
foreach {master_name tag orient side} $macro_plan {
  set found [find_macros $master_name $tag]
  if {[llength $found] != 1} {
    fail "$tag: [llength $found] instances of $master_name, expected one"
    continue
  }
  set inst [lindex $found 0]
  set box [box_um [$inst getBBox]]
  dict set boxes $tag $box
  lassign $box left bottom right top
  set problems {}
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], expected $orient"
  }
  if {[pin_side $inst] ne $side} {
    lappend problems "pins face [pin_side $inst], expected $side"
  }
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    lappend problems "outside the core"
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend problems "not fixed"
  }
  if {[llength $problems] > 0} {
    fail "$tag at ([format %.3f $left], [format %.3f $bottom]): [join $problems {, }]"
  } else {
    pass "$tag at ([format %.3f $left], [format %.3f $bottom]) $orient, pins $side"
  }
}

# Check overlaps and the stack order
set tags [dict keys $boxes]
foreach first $tags {
  foreach second [lrange $tags [expr {[lsearch $tags $first] + 1}] end] {
    lassign [dict get $boxes $first] a_left a_bottom a_right a_top
    lassign [dict get $boxes $second] b_left b_bottom b_right b_top
    if {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top} {
      fail "$first overlaps $second"
    }
  }
}
if {[llength $tags] == 6} {
  set order {u_rb0 u_rb2 u_rb1 u_rb3}
  set gaps {}
  foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
    lappend gaps [format %.2f [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]]
  }
  lassign $gaps channel_a back_to_back channel_b
  if {abs($channel_a - 20) > 0.1 || abs($channel_b - 20) > 0.1 || abs($back_to_back) > 0.01} {
    fail "reassembly stack gaps $gaps um, expected 20 0 20"
  } else {
    pass "reassembly stack west to east u_rb0 u_rb2 u_rb1 u_rb3, gaps $gaps um"
  }
  # The macros keep their size on any core, so the stacks are held to the
  # centres of their bands rather than to the band edges.
  lassign [dict get $boxes u_rb0] stack_left stack_bottom
  lassign [dict get $boxes u_rb3] - - stack_right stack_top
  lassign [dict get $boxes u_stage0] stage_left - stage_right stage_top
  set stack_offset [expr {($stack_left + $stack_right) / 2 - ($core_left + 90 * $scale)}]
  set west_rows [expr {$stack_left - $core_left}]
  set head_rows [expr {$stage_left - $stack_right}]
  set below [expr {$stack_bottom - $core_bottom}]
  set above [expr {$core_top - $stack_top}]
  set message [format "reassembly stack %.2f um off the centre of its band, %.2f um below and %.2f above, rows %.2f um west and %.2f east" \
    $stack_offset $below $above $west_rows $head_rows]
  if {abs($stack_offset) > 0.5 || abs($above - $below) > 0.1 || $west_rows < 14 || $head_rows < 14} {
    fail $message
  } else {
    pass $message
  }
  set north [expr {$core_top - $stage_top}]
  set south [expr {[lindex [dict get $boxes u_stage1] 1] - $core_bottom}]
  set stage_offset [expr {($stage_left + $stage_right) / 2 - ($core_left + 187.5 * $scale)}]
  set message [format "staging pair %.3f um off the north edge, %.3f off the south, %.2f um off the centre of its band" \
    $north $south $stage_offset]
  if {$north > 0.05 || $south > 0.05 || abs($stage_offset) > 0.5 || [lindex [dict get $boxes u_stage1] 0] != $stage_left} {
    fail $message
  } else {
    pass $message
  }
}

# Check the keep-outs and the row pieces
set halo_x 2.0
set halo_y 1.08
set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] left bottom right top
  if {$right - $left < 14.0} {
    incr short_rows
  }
  dict for {tag box} $boxes {
    lassign $box m_left m_bottom m_right m_top
    if {$left < $m_right + $halo_x - 0.001 && $right > $m_left - $halo_x + 0.001 &&
        $bottom < $m_top + $halo_y - 0.001 && $top > $m_bottom - $halo_y + 0.001} {
      incr rows_in_halo
    }
  }
}
if {$short_rows > 0} {
  fail "$short_rows row pieces shorter than 14 um"
} else {
  pass "every row piece is 14 um or longer"
}
if {$rows_in_halo > 0} {
  fail "$rows_in_halo row pieces inside a macro keep-out of $halo_x x $halo_y um"
} else {
  pass "no row inside a macro keep-out of $halo_x x $halo_y um"
}

# Check the ingress band
# A grade that holds the ingress FIFOs to the west band must find each
# link's registers in its own quarter of the band, link 0 in the north.
if {[info exists ::env(INGRESS_BAND)] && $::env(INGRESS_BAND) eq "1"} {
  set band_right [expr {$core_left + $scale * 35.0}]
  set strip [expr {$core_height / 4}]
  for {set link 0} {$link < 4} {incr link} {
    set strip_top [expr {$core_top - $link * $strip}]
    set strip_bottom [expr {$strip_top - $strip}]
    set inside 0
    set outside {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp "^g_ingress\\\[$link\\\]\\.u_ingress\\." [string map {\\ ""} [$inst getName]]]
          || !([is_flop $master] || [is_scan_flop $master])} {
        continue
      }
      lassign [box_um [$inst getBBox]] left bottom right top
      if {$left >= $core_left - 0.001 && $right <= $band_right + 0.06 &&
          $bottom >= $strip_bottom - 0.001 && $top <= $strip_top + 0.001} {
        incr inside
      } else {
        lappend outside [$inst getName]
      }
    }
    if {$inside == 0 || [llength $outside] > 0} {
      fail [format "link %d: %d ingress registers outside x %.2f to %.2f, y %.2f to %.2f um, such as %s" \
        $link [llength $outside] $core_left $band_right $strip_bottom $strip_top [lindex $outside 0]]
    } else {
      pass [format "link %d: %d ingress registers in the band, x %.2f to %.2f, y %.2f to %.2f um" \
        $link $inside $core_left $band_right $strip_bottom $strip_top]
    }
  }
}

# Check the pin sides
# Each port names its edge, and for the links its quarter of the edge from
# north to south.
proc port_edge {name} {
  switch -glob -- $name {
    sdi_* { return west }
    frl_* { return east }
    ring_* { return north }
    core_clk - core_rst_n - test_mode - scan_en - scan_in* - scan_out* { return south }
  }
  return none
}
set link_spans {}
set wrong_edge 0
set high_layer 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name on [[$box getTechLayer] getName], expected M9"
        }
        incr supply_pins
      }
    }
    continue
  }
  set edge [port_edge $name]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    incr wrong_edge
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > 7} {
    fail "$name is on [$layer getName], above M7"
    incr high_layer
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set on_edge [expr {
    $edge eq "west" ? abs($x - $die_left) < 0.5 :
    $edge eq "east" ? abs($x - $die_right) < 0.5 :
    $edge eq "north" ? abs($y - $die_top) < 0.5 :
    $edge eq "south" ? abs($y - $die_bottom) < 0.5 : 0}]
  if {($edge eq "north" || $edge eq "south") &&
      ($x < $core_left + 145 * $scale - 0.5 || $x > $core_left + 170 * $scale + 0.5)} {
    set on_edge 0
  }
  if {!$on_edge} {
    fail [format "%s at (%.2f, %.2f) is not on its %s edge" $name $x $y $edge]
    incr wrong_edge
    continue
  }
  if {[regexp {^(sdi_rx|frl_tx)([0-3])_} $name -> interface link]} {
    dict lappend link_spans $interface$link $y
  }
}
if {$wrong_edge == 0} {
  pass "every port on its edge: SDI west, FRL east, ring north, core clock and test south"
}
if {$high_layer == 0} {
  pass "every signal port on M7 or below"
}
if {$supply_pins == 0} {
  fail "no supply pins"
} else {
  pass "$supply_pins supply pin shapes, all on M9"
}
foreach interface {sdi_rx frl_tx} {
  set ordered 1
  for {set link 0} {$link < 3} {incr link} {
    set upper $interface$link
    set lower $interface[expr {$link + 1}]
    if {![dict exists $link_spans $upper] || ![dict exists $link_spans $lower] ||
        [tcl::mathfunc::min {*}[dict get $link_spans $upper]] <= [tcl::mathfunc::max {*}[dict get $link_spans $lower]]} {
      fail "${upper}_* pins do not all lie north of ${lower}_*"
      set ordered 0
    }
  }
  if {$ordered} {
    pass "${interface}0 to ${interface}3 run north to south"
  }
}

# Check the written pin orders
# Each signal pin must sit on the layer and at the centre that its list in
# pins/ gives, and each edge must hold its pins in the listed order.
set listed [dict create]
foreach edge {west east north south} {
  set path [file join $root pins $edge.txt]
  if {![file exists $path]} {
    fail "pins/$edge.txt is missing"
    continue
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set written {}
  set misplaced 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]] ||
        ![string is double -strict [lindex $fields 4]]} {
      fail "pins/$edge.txt: cannot read '$line'"
      incr misplaced
      continue
    }
    lassign $fields name layer position x y
    dict set listed $name $edge
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail "pins/$edge.txt lists $name, which has no pin here"
      incr misplaced
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_layer [[$box getTechLayer] getName]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$pin_layer ne $layer || abs($pin_x - $x) > 0.0005 || abs($pin_y - $y) > 0.0005} {
      fail [format "%s on %s at (%.3f, %.3f), written %s at (%s, %s)" $name $pin_layer $pin_x $pin_y $layer $x $y]
      incr misplaced
    }
    lappend written [list $name [expr {$edge in {west east} ? -$pin_y : $pin_x}]]
  }

  # Compare the order along the edge with the list
  set swapped 0
  set first_swap ""
  foreach want $written got [lsort -real -index 1 $written] {
    if {[lindex $want 0] ne [lindex $got 0]} {
      incr swapped
      if {$first_swap eq ""} {
        set first_swap "[lindex $got 0] lies where pins/$edge.txt has [lindex $want 0]"
      }
    }
  }
  if {$swapped > 0} {
    fail "$edge edge out of the written order at $swapped places, first: $first_swap"
  }
  if {[llength $written] == 0} {
    fail "pins/$edge.txt lists no pins"
  } elseif {$misplaced == 0 && $swapped == 0} {
    pass "[llength $written] $edge pins at their written positions, in the order of pins/$edge.txt"
  }
}
set unlisted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    fail "[$bterm getName] is in no pin list"
    incr unlisted
  }
}
if {$unlisted == 0} {
  pass "every signal port is listed in pins/"
}

# Check the lists against their generator
if {[catch {exec tclsh [file join $root scripts pin_order.tcl] check} output]} {
  fail "pins/ differs from scripts/pin_order.tcl: [join [split $output \n] {; }]"
} else {
  pass "pins/ matches scripts/pin_order.tcl"
}

# Check the signal layers of the flow
# A range whose top layer is a loop variable, as in the route of a
# metal-only fix, is checked for every value of the loop.
set settings 0
foreach script [glob [file join $root flow frl_bridge *.tcl]] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {line range} [regexp -all -inline -line {^\s*set_routing_layers.*-signal\s+(\S+)} $text] {
    incr settings
    set ranges [list $range]
    if {[regexp {^(M[1-9])-\$(\w+)$} $range -> bottom variable]} {
      if {![regexp -line "^\\s*foreach\\s+$variable\\s+\\{(\[^\}\]*)\\}" $text -> tops]} {
        fail "[file tail $script] routes signals on $range, and no loop gives $variable"
        continue
      }
      set ranges [lmap top $tops {string cat $bottom - $top}]
    }
    foreach one $ranges {
      if {![regexp {^M[1-7]-M[1-7]$} $one]} {
        fail "[file tail $script] routes signals on $one, expected M1 to M7 at most"
      }
    }
  }
}
if {$settings == 0} {
  fail "no set_routing_layers -signal in the flow"
} else {
  pass "signal routing layers end at M7 or below ($settings settings)"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layered [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $layered && [[$decoder getLayer] getRoutingLevel] > 7} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets have wires above M7"
} else {
  pass "no signal wire above M7"
}

# Check the scan flops
set plain {}
set loose_enable {}
set flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name] && ![is_scan_flop $master_name]} {
    continue
  }
  if {[scan_exempt $inst]} {
    continue
  }
  incr flops
  if {![is_scan_flop $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
    continue
  }
  # Follow SE back through buffers to the scan_en port
  set net [[$inst findITerm SE] getNet]
  set reached 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set reached [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    lappend loose_enable [$inst getName]
  }
}
foreach flop [lrange $plain 0 19] {
  fail "plain flop $flop"
}
foreach flop [lrange $loose_enable 0 19] {
  fail "scan enable of $flop does not come from scan_en"
}
if {[llength $plain] == 0 && [llength $loose_enable] == 0} {
  pass "all $flops flops outside the reset synchronizers are scan flops enabled by scan_en"
} else {
  fail "[llength $plain] plain flops and [llength $loose_enable] scan enables off scan_en of $flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
