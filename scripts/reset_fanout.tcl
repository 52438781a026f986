# Core reset fan-out

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

# Check the inputs
foreach name {CHECK_DEF CHECK_SDC CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset_fanout: FAIL, $name is not set"
    exit 1
  }
}
set corner [string tolower $::env(CHECK_CORNER)]
set mode $::env(CHECK_MODE)
if {$corner ni {ss tt ff} || $mode ni {bound func shift}} {
  puts "reset_fanout: FAIL, unknown corner $corner or mode $mode"
  exit 1
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_SDC) [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]] {
  if {![file exists $file]} {
    puts "reset_fanout: FAIL, $file does not exist"
    exit 1
  }
}

# Read the layout at one corner
# One corner a session, because a pin's arrival property is the worst over
# every corner that is loaded. The bound session reads the constraints as
# the flow does, with test_mode free, so that the port's path through the
# test-mode bypass is timed against its set_max_delay.
define_corners $corner
read_corner $corner
read_kit_lefs
read_def $::env(CHECK_DEF)
if {$mode eq "bound"} {
  set ::test_inputs_free 1
}
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "reset_fanout: $mode mode, $corner corner, parasitics from $::env(CHECK_SPEF)"
} else {
  source [kit_file setRC.tcl]
  estimate_parasitics -placement
  puts "reset_fanout: $mode mode, $corner corner, parasitics estimated from placement"
}

# Find the bypass mux
# The synchronizer's last stage drives the mux that hands the reset to the
# port in test. Its output is the root of the fan-out.
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}
set stage [get_cells -quiet -filter "ref_name =~ DFF*" {u_core_rst_sync.release_stage[1]*}]
if {[llength $stage] != 1} {
  puts "reset_fanout: FAIL, [llength $stage] last synchronizer stages of core_rst_n found"
  exit 1
}
set stage_output [get_pins -of_objects $stage -filter "direction == output"]
set net [get_nets -of_objects $stage_output]
set mux ""
while {$mux eq ""} {
  set names {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend names [get_full_name [get_cells -of_objects $load]]
  }
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    puts "reset_fanout: FAIL, the synchronizer output reaches [llength $names] cells before the bypass mux"
    exit 1
  }
  set cell [get_cells $names]
  if {[is_buffer [get_property $cell ref_name]]} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  } else {
    set mux $cell
  }
}
set root [get_pins -of_objects $mux -filter "direction == output"]
puts "reset_fanout: bypass mux [get_full_name $mux] ([get_property $mux ref_name]), root [get_full_name $root]"

# Walk the buffer tree below the root
# Every buffer and inverter below the root is a level of the tree. Its
# leaves are the first pins of other cells, register pins and gates alike.
set leaves {}
set depths [dict create]
set buffers 0
set front [list [list $root 0]]
while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item pin depth
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[is_buffer [get_property $cell ref_name]]} {
        incr buffers
        lappend next [list [get_pins -of_objects $cell -filter "direction == output"] [expr {$depth + 1}]]
      } else {
        lappend leaves $load
        dict incr depths $depth
      }
    }
  }
  set front $next
}
if {[llength $leaves] == 0} {
  puts "reset_fanout: FAIL, the fan-out has no leaves"
  exit 1
}
set levels [lsort -integer [dict keys $depths]]
set histogram {}
foreach level $levels {
  lappend histogram "$level: [dict get $depths $level]"
}
puts [format "reset_fanout: tree of %d buffers and inverters, %d leaf pins, depth %d to %d (%s)" \
  $buffers [llength $leaves] [lindex $levels 0] [lindex $levels end] [join $histogram ", "]]

# Time the leaves
# The spread is that of the reset's latest arrival at the leaf pins, rising
# or falling, without derates, as for the clock trees.
proc leaf_spread {leaves} {
  set earliest ""
  set latest ""
  foreach pin $leaves {
    set arrivals {}
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrival [tcl::mathfunc::max {*}$arrivals]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  return [list $earliest $latest]
}

# Worst path of a search, as slack, arrival and endpoint
# The figures are read at once, because the next search frees the paths.
proc worst_path {kind args} {
  set paths [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return [dict create slack [get_property $path slack] \
    arrival [get_property [lindex [get_property $path points] end] arrival] \
    endpoint [get_full_name [get_property $path endpoint]] cells $cells]
}

set failed 0
switch $mode {
  bound {

    # Setup against the one-period bound
    set path [worst_path max -from [get_ports core_rst_n] -through $root]
    if {$path eq ""} {
      puts "reset_fanout: FAIL, no timed path from core_rst_n through the bypass"
      exit 1
    }
    set slack [dict get $path slack]
    set arrival [dict get $path arrival]
    puts [format "reset_fanout: bound   %s slack %.1f ps, arrival %.1f ps, required %.1f ps, %d cells, at %s" \
      $corner $slack $arrival [expr {$arrival + $slack}] [dict get $path cells] [dict get $path endpoint]]
    if {$slack < 0} {
      incr failed
    }
    report_checks -from [get_ports core_rst_n] -through $root -path_delay max -format full -digits 1
  }
  func {

    # Setup and hold from the synchronizer through the tree
    foreach {kind name} {max setup min hold} {
      set path [worst_path $kind -from $stage -through $root]
      if {$path eq ""} {
        puts "reset_fanout: FAIL, no $name path from the synchronizer through the tree"
        exit 1
      }
      set all [worst_path $kind -from [get_clocks core_clk] -to [get_clocks core_clk]]
      puts [format "reset_fanout: %-7s %s slack %.1f ps, %d cells, at %s; every core_clk path %.1f ps" \
        $name $corner [dict get $path slack] [dict get $path cells] [dict get $path endpoint] [dict get $all slack]]
      if {[dict get $path slack] < 0} {
        incr failed
      }
    }
    report_checks -from $stage -through $root -path_delay min -format full_clock_expanded -digits 1

    # Count the endpoints that the reset reaches
    set endpoints [find_timing_paths -from $stage -through $root -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set cells {}
    foreach path $endpoints {
      lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    puts "reset_fanout: [llength [lsort -unique $cells]] registers and macros reached at [llength $endpoints] pins"

    # Spread of the arrivals at the leaves, without derates
    unset_timing_derate
    lassign [leaf_spread $leaves] earliest latest
    if {$earliest eq ""} {
      puts "reset_fanout: FAIL, no arrival at any leaf"
      exit 1
    }
    puts [format "reset_fanout: spread  %s %.1f ps, leaves from %.1f (%s) to %.1f ps (%s)" \
      $corner [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 0] [lindex $earliest 1] \
      [lindex $latest 0] [lindex $latest 1]]
  }
  shift {

    # Setup and hold through the tree
    # test_mode passes the port through the tree, and the port has no hold
    # check in this mode. The synchronizer's last stage, clocked by the test
    # clock, is timed where the mux still passes it.
    foreach {from label} [list [get_ports core_rst_n] port $stage synchronizer] {
      foreach {kind name} {max setup min hold} {
        set path [worst_path $kind -from $from -through $root]
        if {$path eq ""} {
          puts [format "reset_fanout: %-7s %s %s, no timed path" $name $corner $label]
          continue
        }
        puts [format "reset_fanout: %-7s %s %s, slack %.1f ps at %s" $name $corner $label [dict get $path slack] \
          [dict get $path endpoint]]
        if {[dict get $path slack] < 0} {
          incr failed
        }
      }
    }
  }
}

if {$failed > 0} {
  puts "reset_fanout: FAIL, $failed negative slacks"
  exit 1
}
puts "reset_fanout: PASS"
