# Shift clock balance window

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib.tcl]

proc note {message} {
  puts "shift_clock_window: $message"
  flush stdout
}

proc fail {message} {
  note "FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {CHECK_CORNER CHECK_NETLIST CHECK_SPEF CHECK_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner [string tolower $::env(CHECK_CORNER)]
if {[lsearch -exact {ss tt ff} $corner] < 0} {
  fail "unknown corner $corner"
}
foreach name {CHECK_NETLIST CHECK_SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
file mkdir $::env(CHECK_OUT)
set result_file [file join $::env(CHECK_OUT) $corner.window]
file delete -force $result_file

# Read the routed netlist at one corner
# One corner per session, because the scan ports count from a register that
# the constraints pick at the corner that is loaded.
define_corners $corner
read_corner $corner
read_verilog $::env(CHECK_NETLIST)
link_design frl_bridge
read_spef $::env(CHECK_SPEF)
note "$corner corner, $::env(CHECK_NETLIST)"
note "parasitics from $::env(CHECK_SPEF)"

# Stop where the SPEF leaves a loaded net without parasitics
# Unloaded outputs (adder carries, unused macro read bits) have no net in
# the SPEF and are let through.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
    fail "$count drivers are partially annotated"
  }
  if {![regexp {^ (\S+)$} $line -> pin_name]} {
    continue
  }
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin_name]]] {
    if {[get_property $load direction] eq "input"} {
      incr bare
      break
    }
  }
}
if {$bare > 0} {
  fail "$bare loaded nets have no parasitics in the SPEF"
}

# Read the shift constraints as sign-off does
set ::clock_tree_built 1
read_sdc [file join $script_dir .. constraints shift.sdc]
set_propagated_clock [all_clocks]
set test_clock [get_clocks -quiet test_clk]
if {$test_clock eq ""} {
  fail "the shift constraints create no test_clk"
}

# Split the registers by clock port
set ports [lsort [lmap source [get_property $test_clock sources] {get_full_name $source}]]
if {[llength $ports] != 4} {
  fail "test_clk is on [llength $ports] ports, not the four clock ports"
}
set domain_of [dict create]
foreach port $ports {
  set clock_pins($port) [get_fanout -from [get_ports $port] -flat -endpoints_only]
  set cells($port) [get_cells -of_objects $clock_pins($port)]
  foreach cell $cells($port) {
    dict set domain_of [get_full_name $cell] $port
  }
  note [format "%-9s %5d clock pins" $port [llength $clock_pins($port)]]
}
# Spare flops have their clock tied low, so they are left out.
foreach pin [all_registers -clock_pins] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_* $cell_name]} {
    continue
  }
  if {![dict exists $domain_of $cell_name]} {
    fail "[get_full_name $pin] is reached from no clock port"
  }
}

# Find the register that the scan ports count from
# The scan port delays name this register as their reference pin, so the
# scan ports move with its clock port and act as crossings to and from it.
set reference_words [at_mean_arrival test_clk]
set at [lsearch -exact $reference_words -reference_pin]
if {$at < 0} {
  fail "the scan ports have no reference pin, so the clock tree was not seen"
}
set reference_pin [lindex $reference_words [expr {$at + 1}]]
set reference_port [dict get $domain_of [get_full_name [get_cells -of_objects $reference_pin]]]
note "scan ports count from [get_full_name $reference_pin] ($reference_port)"

# Name the kind of a path
proc path_kind {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[regexp {^scan_(in|out)\[} [get_full_name $start]] || [regexp {^scan_(in|out)\[} [get_full_name $end]]} {
    return "scan port"
  }
  if {[regexp {^DLL} [get_property [get_cells -of_objects $start] ref_name]]} {
    return "scan link through lockup latch"
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return "scan link"
  }
  return "functional crossing"
}

# List the macros on a path
proc path_macros {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $reference] && [lsearch -exact $found $reference] < 0} {
      lappend found $reference
    }
  }
  return $found
}

# Find the worst path of one check between two groups of pins
proc worst_path {side from to} {
  set worst ""
  foreach path [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "unreadable slack $slack from [get_full_name [get_property $path startpoint]]"
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Keep the tightest path that bounds each port and direction
# A later launch takes setup slack and gives hold slack, so a setup path
# bounds its launch port late and its capture port early, and a hold path
# the other way round.
set limits [dict create]
proc bound {port direction path check} {
  global limits
  set slack [get_property $path slack]
  if {[dict exists $limits $port,$direction] && [dict get $limits $port,$direction slack] <= $slack} {
    return
  }
  dict set limits $port,$direction [dict create slack $slack check $check kind [path_kind $path] \
    start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]] \
    macros [path_macros $path]]
}

# Time every crossing between ports
note "timing the crossings between clock ports at zero offset"
set groups {}
foreach launch $ports {
  foreach capture $ports {
    if {$launch ne $capture} {
      lappend groups [list $launch $capture $clock_pins($launch) $cells($capture)]
    }
  }
  if {$launch ne $reference_port} {
    lappend groups [list $reference_port $launch [get_ports {scan_in[*]}] $cells($launch)]
    lappend groups [list $launch $reference_port $clock_pins($launch) [get_ports {scan_out[*]}]]
  }
}
foreach group $groups {
  lassign $group launch capture from to
  foreach {side check launch_direction capture_direction} {max setup late early min hold early late} {
    set path [worst_path $side $from $to]
    if {$path eq ""} {
      continue
    }
    bound $launch $launch_direction $path $check
    bound $capture $capture_direction $path $check
  }
}

# Shift one port and read the worst slack of the whole block
proc shifted_slack {port offset} {
  set_clock_latency -source -clock test_clk $offset [get_ports $port]
  set worst ""
  foreach path [find_timing_paths -path_delay min_max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  # Set the latency back to zero, because unset_clock_latency fails in this timer
  set_clock_latency -source -clock test_clk 0 [get_ports $port]
  if {![string is double -strict $worst]} {
    fail "no worst slack with $port shifted by $offset ps"
  }
  return $worst
}

# Check the zero offset
set unshifted [shifted_slack [lindex $ports 0] 0]
note [format "worst slack at zero offset %.2f ps" $unshifted]
if {$unshifted < 0} {
  fail "shift mode fails with balanced clock ports"
}

# Confirm each edge, and fail just beyond it
# An edge is the tightest slack rounded down to whole ps. The block must
# pass with the port shifted by the edge, and fail 1 ps further on by the
# predicted amount, or a path was missed.
set report [open [file join $::env(CHECK_OUT) $corner.rpt] w]
puts $report "Shift clock window at $corner, offsets in ps"
puts $report "scan ports count from [get_full_name $reference_pin] ($reference_port)"
puts $report ""
set results {}
set disagreed 0
set rule ""
foreach port $ports {
  foreach direction {early late} {
    if {![dict exists $limits $port,$direction]} {
      fail "no path bounds $port $direction, so the window is open"
    }
    set limit [dict get $limits $port,$direction]
    set slack [dict get $limit slack]
    if {$slack < 0} {
      fail "$port fails $direction at zero offset"
    }
    set edge [expr {int(floor($slack))}]
    set sign [expr {$direction eq "late" ? 1 : -1}]
    set at_edge [shifted_slack $port [expr {$sign * $edge}]]
    set beyond [shifted_slack $port [expr {$sign * ($edge + 1)}]]
    set predicted [expr {$slack - $edge - 1}]
    set verdict confirmed
    if {$at_edge < 0 || $beyond >= 0 || abs($beyond - $predicted) > 0.5} {
      set verdict DISAGREES
      set disagreed 1
    }
    note [format "%-9s %-5s edge %5d ps, slack %.2f at the edge and %.2f beyond (predicted %.2f), %s" \
      $port $direction $edge $at_edge $beyond $predicted $verdict]
    if {$rule eq "" || $edge < $rule} {
      set rule $edge
    }
    lappend results [list $port $direction $edge]
    puts $report [format "%-9s %-5s %5d  %s %s, %.2f ps at zero offset" $port $direction $edge \
      [dict get $limit check] [dict get $limit kind] $slack]
    puts $report "                 from [dict get $limit start]"
    puts $report "                 to   [dict get $limit end]"
    if {[llength [dict get $limit macros]] > 0} {
      puts $report "                 through [join [dict get $limit macros] {, }] (typical-only model)"
    }
    puts $report [format "                 worst slack %.2f at the edge, %.2f 1 ps beyond, %s" $at_edge $beyond $verdict]
  }
}
puts $report ""
puts $report "each clock port within $rule ps of the others"
close $report
note "report in [file join $::env(CHECK_OUT) $corner.rpt]"
if {$disagreed} {
  fail "the shifted timing disagrees with the computed edges at $corner"
}

# Write the window for the make target
set output [open $result_file w]
foreach result $results {
  puts $output "edge $corner [join $result { }]"
}
puts $output "rule $corner $rule"
close $output
note "PASS at $corner, each clock port within $rule ps of the others"
exit 0
