# Ingress unit spread

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

proc fail {message} {
  puts "unit_spread: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {CHECK_DEF CHECK_SDC CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}

# Read the layout at the slow and fast corners
define_corners ss ff
read_corner ss
read_corner ff
read_kit_lefs
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
puts "unit_spread: read $::env(CHECK_DEF)"
puts "unit_spread: parasitics from $::env(CHECK_SPEF)"

# Sort the registers by link and group
set groups {
  port     {^g_ingress\[(\d)\]\.u_ingress\.port_(data|valid)}
  storage  {^g_ingress\[(\d)\]\.u_ingress\.u_fifo\.storage\[}
  write    {^g_ingress\[(\d)\]\.u_ingress\.u_fifo\.(wr_binary|wr_gray|wr_flush_held|g_rd_gray_sync|u_rd_rst_sync)[.\[$]}
  read     {^g_ingress\[(\d)\]\.u_ingress\.u_fifo\.(rd_binary|rd_gray|g_wr_gray_sync|u_wr_rst_sync)[.\[$]}
  capture  {^u_deskew\.g_link\[(\d)\]\.capture_(pixels|line)\[}
  pending  {^u_deskew\.g_link\[(\d)\]\.pending_(pixels|address)\[}
}
set group_names {port storage write read capture pending}
set links {0 1 2 3}
set members [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_rb(\d)\.} $name -> link] && [[$inst getMaster] isBlock]} {
    dict set macros $link $inst
    continue
  }
  foreach {group pattern} $groups {
    if {[regexp $pattern $name -> link]} {
      dict lappend members "$link $group" $inst
      break
    }
  }
}
foreach link $links {
  if {![dict exists $macros $link]} {
    fail "no buffer macro u_rb$link"
  }
  foreach group $group_names {
    if {![dict exists $members "$link $group"]} {
      fail "no $group register of link $link"
    }
  }
}
puts "unit_spread: [dict size $members] register groups of 4 links"

# Locate the buffer macros and their pin edges
foreach link $links {
  set macro [dict get $macros $link]
  set box [$macro getBBox]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
  if {[llength $pin_x] == 0} {
    fail "u_rb$link has no connected pins"
  }
  puts [format "unit_spread: u_rb%d %s at x %.2f to %.2f, y %.2f to %.2f, pins at x %.2f" $link \
    [$macro getOrient] [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] \
    [microns [$box yMax]] [tcl::mathop::/ [tcl::mathop::+ {*}$pin_x] [llength $pin_x]]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Minimum, 10th, 50th and 90th percentile and maximum, nearest rank
proc spread {values} {
  set sorted [lsort -real $values]
  set last [expr {[llength $sorted] - 1}]
  set result {}
  foreach fraction {0.0 0.1 0.5 0.9 1.0} {
    lappend result [lindex $sorted [expr {round($fraction * $last)}]]
  }
  return $result
}

# Tabulate the cell centres
puts ""
puts "Register centres (um)"
puts [format "%-4s %-8s %5s  %6s %6s %6s %6s %6s  %6s %6s %6s %6s %6s" link group cells \
  "x min" x10 x50 x90 "x max" "y min" y10 y50 y90 "y max"]
foreach link $links {
  foreach group $group_names {
    set xs {}
    set ys {}
    foreach inst [dict get $members "$link $group"] {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    puts [format "%-4s %-8s %5d  %6.1f %6.1f %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f %6.1f %6.1f" \
      $link $group [llength $xs] {*}[spread $xs] {*}[spread $ys]]
  }
}
puts ""

# Find the sdi_clk sinks of each link
set sinks [dict create]
foreach pin [all_registers -clock sdi_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  set link all
  regexp {^g_ingress\[(\d)\]\.} $name -> link
  dict lappend sinks $link $pin
  if {$link ne "all"} {
    dict lappend sinks all $pin
  }
}
foreach link $links {
  if {![dict exists $sinks $link]} {
    fail "sdi_clk reaches no register of link $link"
  }
}
puts "unit_spread: [llength [dict get $sinks all]] sdi_clk sinks"

# Stop where the SPEF leaves a net of the tree without parasitics
set unannotated [dict create]
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> pin_name]} {
    dict set unannotated $pin_name 1
  }
}

# Walk each sink up the tree to the port
set tree_buffers [dict create]
set bare [dict create]
foreach link [concat $links all] {
  set buffers [dict create]
  foreach pin [dict get $sinks $link] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[dict exists $buffers $inst]} {
        break
      }
      dict set buffers $inst 1
      set driver_name [string map {\\ {}} "[$inst getName]/[[$driver getMTerm] getName]"]
      if {[dict exists $unannotated $driver_name]} {
        dict set bare $driver_name 1
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  dict set tree_buffers $link [dict keys $buffers]
}
if {[dict size $bare] > 0} {
  fail "[dict size $bare] sdi_clk tree nets have no parasitics in the SPEF"
}
puts "unit_spread: [llength [dict get $tree_buffers all]] sdi_clk tree buffers"

# Read the clock arrival of every sink at both corners
# The late rise arrival is taken, as the clock tree check takes it.
set arrivals [dict create]
foreach pin [dict get $sinks all] {
  set pin_name [get_full_name $pin]
  foreach corner {ss ff} {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(sdi_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
      fail "no sdi_clk arrival at $pin_name at $corner"
    }
    dict set arrivals $pin_name $corner $arrival
  }
}
puts "unit_spread: arrivals read at ss and ff"

# Tabulate the tree of each link
puts ""
puts "sdi_clk tree (span of buffers and sinks in um, late arrival in ps)"
puts [format "%-4s %6s %8s  %-15s  %-15s  %7s %7s  %7s %7s" link sinks buffers \
  "x span" "y span" "SS min" "SS max" "FF min" "FF max"]
foreach link [concat $links all] {
  set xs {}
  set ys {}
  foreach inst [dict get $tree_buffers $link] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set late {ss {} ff {}}
  foreach pin [dict get $sinks $link] {
    lassign [centre [[sta::sta_to_db_pin $pin] getInst]] x y
    lappend xs $x
    lappend ys $y
    foreach corner {ss ff} {
      dict lappend late $corner [dict get $arrivals [get_full_name $pin] $corner]
    }
  }
  set ss_spread [spread [dict get $late ss]]
  set ff_spread [spread [dict get $late ff]]
  puts [format "%-4s %6d %8d  %6.1f to %5.1f  %6.1f to %5.1f  %7.1f %7.1f  %7.1f %7.1f" \
    $link [llength [dict get $sinks $link]] [llength [dict get $tree_buffers $link]] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    [lindex $ss_spread 0] [lindex $ss_spread end] [lindex $ff_spread 0] [lindex $ff_spread end]]
}
puts ""

# Routed length of one net in DEF units
set decoder [odb::dbWireDecoder]
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] has no routed wire"
  }
  set decoder $::decoder
  $decoder begin $wire
  set total 0
  set last ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  return $total
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Nets on the logic paths from the start registers to the end instances
# The walk goes forward through logic from the starts, then back from the
# ends' data pins, so that the hold loops of the storage registers and the
# scan links drop out.
proc path_nets {starts ends} {
  set end_names [dict create]
  foreach inst $ends {
    dict set end_names [$inst getName] 1
  }
  set forward [dict create]
  set logic [dict create]
  set end_nets [dict create]
  set pending {}
  foreach inst $starts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $forward $net]} {
      continue
    }
    dict set forward $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[dict exists $end_names [$inst getName]] && [[$iterm getMTerm] getName] ni {SI SE}} {
          dict set end_nets $net 1
        }
        continue
      }
      if {![dict exists $logic $inst]} {
        dict set logic $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set found [dict create]
  set pending [dict keys $end_nets]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $found $net] || ![dict exists $forward $net]} {
      continue
    }
    dict set found $net 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $logic [$driver getInst]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc total_length {nets} {
  set total 0
  foreach net $nets {
    incr total [wire_length $net]
  }
  return [microns $total]
}

# Collect the core_clk registers
set core_registers {}
foreach cell [all_registers -clock core_clk -cells] {
  lappend core_registers [sta::sta_to_db_inst $cell]
}

# Measure the routed wire of each link
# The crossing carries the storage words and the write Gray pointer from
# their sdi_clk registers to the first core_clk registers.
set wires [dict create]
foreach link $links {
  set pointer {}
  foreach inst [dict get $members "$link write"] {
    if {[string match {*u_fifo.wr_gray*} [string map {\\ {}} [$inst getName]]]} {
      lappend pointer $inst
    }
  }
  set legs [list \
    port [path_nets [dict get $members "$link port"] \
      [concat [dict get $members "$link storage"] [dict get $members "$link write"]]] \
    crossing [path_nets [concat [dict get $members "$link storage"] $pointer] $core_registers] \
    capture [path_nets [dict get $members "$link capture"] [dict get $members "$link pending"]] \
    pending [path_nets [dict get $members "$link pending"] [list [dict get $macros $link]]]]
  foreach {leg nets} $legs {
    if {[llength $nets] == 0} {
      fail "no $leg nets found for link $link"
    }
    dict set wires $link $leg [list [llength $nets] [total_length $nets]]
  }
  puts "unit_spread: link $link wires measured"
}

# Tabulate the wire
puts ""
puts "Routed wire by stage (nets, um)"
puts [format "%-4s %19s %19s %19s %19s" link "port to storage" crossing "capture to pending" "pending to buffer"]
foreach link $links {
  set row [format "%-4s" $link]
  foreach leg {port crossing capture pending} {
    lassign [dict get $wires $link $leg] count length
    append row [format " %8d %10.1f" $count $length]
  }
  puts $row
}
puts ""
puts "unit_spread: done, 4 links measured"
exit 0
