# Clock gating checks of every clock gate

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib.tcl]
foreach name {CHECK_DEF CHECK_SDC CHECK_SPEF CHECK_CORNER} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    puts "gating_checks: FAIL, no $name"
    exit 1
  }
}
foreach name {CHECK_DEF CHECK_SDC CHECK_SPEF} {
  foreach file $::env($name) {
    if {![file exists $file]} {
      puts "gating_checks: FAIL, $name $file does not exist"
      exit 1
    }
  }
}

# Read one corner and the layout
# One corner a session, so that no delay of another corner mixes in. Setup
# is judged at the slow corner and hold at the fast one.
set corner [string tolower $::env(CHECK_CORNER)]
set delay [dict get {ss max tt min ff min} $corner]
set check [dict get {max setup min hold} $delay]
define_corners $corner
read_corner $corner
read_kit_lefs
read_def $::env(CHECK_DEF)
puts "gating_checks: $corner corner, $check, $::env(CHECK_DEF)"
foreach file $::env(CHECK_SDC) {
  read_sdc $file
  puts "gating_checks: constraints $file"
}
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# Find the gates
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  puts "gating_checks: FAIL, no clock gates in $::env(CHECK_DEF)"
  exit 1
}
puts "gating_checks: [llength $gates] clock gates"

# Report the worst slack at each gate's enable
# A gate with no timed path to its enable is a failure, because its check
# would then be missing, not met.
set status 0
set worst ""
puts [format "%-48s %-20s %12s" gate cell "$check $corner ps"]
set names {}
foreach object $gates {
  lappend names [get_full_name $object]
}
foreach gate [lsort $names] {
  set cell [get_property [get_cells -quiet $gate] ref_name]
  set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-48s %-20s %12s  FAIL, no timed path" $gate $cell -]
    set status 1
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set verdict [expr {$slack < 0 ? "  FAIL" : ""}]
  if {$verdict ne ""} {
    set status 1
  }
  puts [format "%-48s %-20s %12.1f%s" $gate $cell $slack $verdict]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "gating_checks: worst %s slack %.1f ps at %s" $check $worst $corner]
if {$status} {
  puts "gating_checks: FAIL"
  exit 1
}
puts "gating_checks: PASS"
