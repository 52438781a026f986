# Hand-off views at one mode and corner

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

proc fail {message} {
  puts "handoff_check: FAIL, $message"
  exit 1
}

# Run one step and stop on any warning or error it prints
proc quiet_step {label script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} result]
  set messages [sta::redirect_string_end]
  if {$status} {
    fail "$label: $result"
  }
  set lines [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
  if {[llength $lines] > 0} {
    puts [join [lrange $lines 0 9] "\n"]
    fail "$label printed [llength $lines] warnings or errors"
  }
}

# Check the inputs
foreach name {CHECK_HANDOFF CHECK_MODE CHECK_CORNER CHECK_SIGNOFF CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner [string tolower $::env(CHECK_CORNER)]
set corner_name [string toupper $corner]
if {$mode ni {func shift} || $corner ni {ss tt ff}} {
  fail "unknown mode $mode or corner $corner"
}
set handoff $::env(CHECK_HANDOFF)
set handoff_name [expr {[info exists ::env(HANDOFF_NAME)] && $::env(HANDOFF_NAME) ne "" ? $::env(HANDOFF_NAME) : "frl_bridge"}]
puts "handoff_check: $mode mode at $corner_name, views in $handoff"

# Find every view
set views [list $handoff_name.gds $handoff_name.lef ${handoff_name}_ss.lib ${handoff_name}_tt.lib ${handoff_name}_ff.lib \
           $handoff_name.v $handoff_name.spef ${handoff_name}_func.sdc ${handoff_name}_shift.sdc \
           pins_west.txt pins_east.txt pins_north.txt pins_south.txt ${handoff_name}_spares.txt]
foreach view $views {
  set path [file join $handoff $view]
  if {![file exists $path] || [file size $path] == 0} {
    fail "$view is missing or empty"
  }
}

# Check the GDS ends with its library
set file [open [file join $handoff $handoff_name.gds] rb]
seek $file -4 end
binary scan [read $file 4] H8 last_record
close $file
if {$last_record ne "00040400"} {
  fail "$handoff_name.gds does not end with its ENDLIB record"
}

# Read the sign-off figures of the same layout
# The report lists the hash of the GDS that it judged, which must be the
# hand-off GDS. A run of the timing checks alone judges no GDS, and must
# then have judged the DEF that the views were written from (CHECK_DEF).
set report_path [file join $::env(CHECK_SIGNOFF) report.json]
if {![file exists $report_path]} {
  fail "no sign-off report $report_path"
}
set file [open $report_path]
set report [read $file]
close $file
set gds_hash [lindex [exec sha256sum [file join $handoff $handoff_name.gds]] 0]
if {[regexp {"[^"]*\.gds": "([0-9a-f]+)"} $report -> signed_hash]} {
  if {$signed_hash ne $gds_hash} {
    fail "$report_path judged another GDS than the hand-off one"
  }
} elseif {[info exists ::env(CHECK_DEF)] && [file exists $::env(CHECK_DEF)]} {
  set def_hash [lindex [exec sha256sum $::env(CHECK_DEF)] 0]
  if {![regexp "\"\[^\"\]*\\.def\": \"$def_hash\"" $report]} {
    fail "$report_path judged no GDS and not $::env(CHECK_DEF) as it stands"
  }
  puts "handoff_check: sign-off judged no GDS, but the DEF of the views, $::env(CHECK_DEF)"
} else {
  fail "$report_path judged no GDS"
}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner_name}_ns
  if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> value]} {
    fail "no $key in $report_path"
  }
  set signoff_slack($check) [expr {$value * 1000.0}]
}

# Skip the warning on timing groups of output pins, which every kit file gives
suppress_msg 1212

# Read the kit's Liberty at one corner
# The files are those that the layout flow reads, macros included. The
# sequential ones are read from run-time copies without one condition of
# the clock gates. Their CLK to GCLK fall arc holds when ENA + !ENA * SE,
# which is true with scan_en held high, and the timer then drops the
# unconditional rise arc, so shift mode would clock no gated register.
define_corners $corner
set liberty_dir [file join $::env(CHECK_WORK) liberty]
file mkdir $liberty_dir
rename read_liberty kit_read_liberty
proc read_liberty {args} {
  set path [lindex $args end]
  if {[string match *_SEQ_* [file tail $path]]} {
    set file [open $path]
    set text [read $file]
    close $file
    set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";(?=\n\s*cell_fall)} $text "" text]
    if {$removed == 0} {
      fail "no conditional ICG arc in [file tail $path]"
    }
    set path [file join $::liberty_dir [file tail $path]]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
  }
  kit_read_liberty {*}[lreplace $args end end $path]
}
read_corner $corner
rename read_liberty {}
rename kit_read_liberty read_liberty

# Read the netlist, parasitics and constraints
quiet_step "netlist" {
  read_verilog [file join $handoff $handoff_name.v]
  link_design frl_bridge
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "handoff_check: [llength [get_cells *]] instances, [llength $ports] ports"
quiet_step "parasitics" {read_spef [file join $handoff $handoff_name.spef]}
quiet_step "constraints" {read_sdc [file join $handoff ${handoff_name}_$mode.sdc]}

# Time as sign-off does, with on-chip variation and the recovery, removal
# and clock gate checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Check every exception keeps its reason
set file [open [file join $handoff ${handoff_name}_$mode.sdc]]
set commands [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
set exceptions [lsearch -all -inline -regexp $commands {^set_(false_path|max_delay|min_delay|multicycle_path) }]
set reasons [lsearch -all -inline -regexp $exceptions { -comment \{[^\}]+\}$}]
set exceptions [llength $exceptions]
set reasons [llength $reasons]
puts "handoff_check: $exceptions exceptions, $reasons with reasons"
if {$exceptions == 0} {
  fail "${handoff_name}_$mode.sdc holds no exceptions"
}
if {$reasons != $exceptions} {
  fail "[expr {$exceptions - $reasons}] exceptions of ${handoff_name}_$mode.sdc have no reason"
}

# Check every net with a load is annotated
# Outputs left open, such as unused macro read bits, have no wire and no
# parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set open_outputs 0
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] == 0} {
    incr open_outputs
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] == 0} {
    incr open_outputs
  } else {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  puts [join [lrange $bare 0 9] "\n"]
  fail "[llength $bare] loaded nets without parasitics"
}
puts "handoff_check: parasitics on every loaded net, $open_outputs open outputs without"

# Check every endpoint is constrained
# An endpoint that check_setup lists still counts as constrained where a
# max delay times it, as it does the SI pins behind scan_in in func mode,
# whose hold the constraints leave out on purpose. A spare flop's clock pin
# is unclocked by design, and passes only while a tie cell drives it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_messages [sta::redirect_string_end]
set max_delay_only 0
set spare_clocks 0
set loose {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)} $line]
      || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^  (spare_g\d+_sdfh_\d+/CLK)$} $line -> name]} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr spare_clocks
      continue
    }
  }
  if {[regexp {^  (\S+)$} $line -> name] && [llength [get_pins -quiet $name]] == 1
      && [llength [find_timing_paths -to [get_pins $name] -path_delay max]] > 0} {
    incr max_delay_only
    continue
  }
  lappend loose $line
}
if {[llength $loose] > 0} {
  puts [join [lrange $loose 0 9] "\n"]
  fail "check_setup found unclocked or unconstrained pins"
}
puts "handoff_check: every endpoint constrained, $max_delay_only by a max delay alone, $spare_clocks spare flop clocks tied"

# Compare the ports of the other views
set lef_ports {}
set file [open [file join $handoff $handoff_name.lef]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name ni {VDD VSS}} {
    lappend lef_ports $name
  }
}
close $file
set pin_file_ports {}
foreach edge {west east north south} {
  set file [open [file join $handoff pins_$edge.txt]]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([^#\s]\S*)\s} $line -> name]} {
      lappend pin_file_ports $name
    }
  }
  close $file
}
quiet_step "timing model" {read_liberty [file join $handoff ${handoff_name}_$corner.lib]}
set model_names [lmap pin [get_lib_pins ${handoff_name}_$corner/frl_bridge/*] {get_name $pin}]
set model_ports {}
foreach name $model_names {
  if {"$name\[0\]" ni $model_names && $name ni {VDD VSS}} {
    lappend model_ports $name
  }
}
foreach {view found} [list $handoff_name.lef $lef_ports "pin files" $pin_file_ports ${handoff_name}_$corner.lib $model_ports] {
  if {[lsort $found] ne $ports} {
    fail "$view has [llength $found] ports, the netlist [llength $ports], or their names differ"
  }
}
puts "handoff_check: LEF, pin files and timing model carry the netlist's [llength $ports] ports"

# Find every listed spare in the netlist
set spare_count 0
set file [open [file join $handoff ${handoff_name}_spares.txt]]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master_name
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $master_name} {
    fail "spare $name ($master_name) is not in the netlist as listed"
  }
  incr spare_count
}
close $file
if {$spare_count == 0} {
  fail "${handoff_name}_spares.txt lists no spare"
}
puts "handoff_check: the netlist holds the $spare_count listed spares"

# Compare the worst slacks with sign-off
set slack(setup) [worst_slack -max]
set slack(hold) [worst_slack -min]
puts [format "handoff_check: %-5s %-6s %-5s %9s %9s %9s" mode corner check "views" "sign-off" "ps apart"]
foreach check {setup hold} {
  puts [format "handoff_check: %-5s %-6s %-5s %9.1f %9.1f %9.1f" $mode $corner_name $check \
    $slack($check) $signoff_slack($check) [expr {$slack($check) - $signoff_slack($check)}]]
}
if {$slack(setup) < 0 || $slack(hold) < 0} {
  fail "the views miss timing at $corner_name in $mode mode"
}
puts "handoff_check: PASS, $mode mode at $corner_name"
exit 0
