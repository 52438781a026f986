# Clock tree skew and insertion delay

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

set skew_limit 80.0
set insertion_limit 350.0

# Check the inputs
foreach name {CHECK_DEF CHECK_SDC CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_tree: FAIL, $name is not set"
    exit 1
  }
}
set corner [string tolower $::env(CHECK_CORNER)]
if {[lsearch -exact {ss tt ff} $corner] < 0} {
  puts "clock_tree: FAIL, unknown corner $corner"
  exit 1
}
foreach name {CHECK_DEF CHECK_SDC CHECK_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
    puts "clock_tree: FAIL, $name $::env($name) does not exist"
    exit 1
  }
}

# Read the layout at one corner
# One corner per session, because a pin's arrival property is the worst over
# every corner that is loaded.
define_corners $corner
read_corner $corner
read_kit_lefs
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "clock_tree: $corner corner, $::env(CHECK_DEF)"

# Measure the tree alone
# Drop the OCV derates, which the timing sign-off applies to the paths, so
# that early and late analysis of one sink do not count as skew.
unset_timing_derate

# Annotate parasitics
set unannotated [dict create]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "clock_tree: parasitics from $::env(CHECK_SPEF)"
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> pin_name]} {
      dict set unannotated $pin_name 1
    }
  }
} else {
  source [kit_file setRC.tcl]
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement"
}

# Find the macro clock pins
set macro_pins {}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend macro_pins $pin
    }
  }
}
puts "clock_tree: [llength $macro_pins] macro clock pins"

# Stop where a clock port drives sinks directly
# Before clock tree synthesis the port net reaches the register clock pins
# itself, and the figures below would only measure wire.
set block [ord::get_db_block]
set failed 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$master isBlock]} {
        incr direct
      }
    }
    if {$direct > 0} {
      puts "clock_tree: FAIL, no clock tree: [get_full_name $port] drives $direct clock pins directly"
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}

# Measure each domain
puts [format "%-10s %7s %10s %10s %8s" clock sinks "min ps" "max ps" "skew ps"]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $macro_pins {
    if {[lsearch -exact [get_property $pin clocks] $clock] >= 0} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    puts "clock_tree: FAIL, $clock_name reaches no register"
    set failed 1
    continue
  }

  # Stop where a SPEF leaves a leaf net of the tree without parasitics
  set bare [dict create]
  foreach net [get_nets -of_objects $sinks] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        dict set bare [get_full_name $driver] 1
      }
    }
  }
  if {[dict size $bare] > 0} {
    puts "clock_tree: FAIL, $clock_name has [dict size $bare] leaf nets that the SPEF does not annotate"
    set failed 1
    continue
  }

  set earliest ""
  set latest ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_tree: FAIL, no arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$latest eq ""} {
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%-10s %7d %10.1f %10.1f %8.1f" $clock_name [llength $sinks] \
    [lindex $earliest 0] [lindex $latest 0] $skew]
  puts "           earliest [lindex $earliest 1]"
  puts "           latest   [lindex $latest 1]"
  if {$skew > $skew_limit} {
    puts [format "clock_tree: FAIL, %s skew %.1f ps over %.0f ps" $clock_name $skew $skew_limit]
    set failed 1
  }
  if {[lindex $latest 0] >= $insertion_limit} {
    puts [format "clock_tree: FAIL, %s insertion delay %.1f ps, limit under %.0f ps" \
      $clock_name [lindex $latest 0] $insertion_limit]
    set failed 1
  }
}

if {$failed} {
  puts "clock_tree: FAIL at $corner"
  exit 1
}
puts "clock_tree: PASS at $corner"
exit 0
