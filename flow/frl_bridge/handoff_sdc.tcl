# frl_bridge hand-off constraints

source [file join [file dirname [info script]] .. lib.tcl]
set_thread_count $::env(THREADS)
set mode $::env(HANDOFF_VIEW)
set handoff_name [expr {[info exists ::env(HANDOFF_NAME)] && $::env(HANDOFF_NAME) ne "" ? $::env(HANDOFF_NAME) : "frl_bridge"}]
set constraints_dir [file normalize [project_file CONSTRAINTS_DIR constraints]]
set mode_files [dict create func {func.sdc func_scan.sdc} shift {shift.sdc}]
if {![dict exists $mode_files $mode]} {
  error "unknown mode $mode"
}

# Read the layout at every corner
# The three corners are loaded together, so that each port budget counts
# from the register nearest the mean clock arrival at all of them, and one
# file serves SS, TT and FF.
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_corner $corner
}
read_db [file join $::env(LAYOUT_DIR) 6_final.odb]
read_spef [file join $::env(LAYOUT_DIR) 6_final.spef]

# Find the written reason of an SDC call
# The reason is the comment block above the call's line, or above the first
# of a run of calls of the same command, such as an early and a late derate.
# Lines of five words or fewer at its head are group labels and are left out.
proc written_reason {command} {
  set ::sdc_site "an unknown file"
  set level [info frame]
  while {$level > 0} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      break
    }
    incr level -1
  }
  if {$level == 0} {
    return ""
  }
  set ::sdc_site "[file tail [dict get $frame file]] line [dict get $frame line]"
  set file [open [dict get $frame file]]
  set lines [split [read $file] "\n"]
  close $file
  set at [expr {[dict get $frame line] - 2}]
  while {$at >= 0 && [regexp {^\s*([^#\s]\S*)} [lindex $lines $at] -> word]} {
    if {$word ne $command} {
      return ""
    }
    incr at -1
  }
  set block {}
  while {$at >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $at] -> text]} {
    set block [linsert $block 0 $text]
    incr at -1
  }
  while {[llength $block] > 0 && [llength [lindex $block 0]] <= 5} {
    set block [lrange $block 1 end]
  }
  return [join $block " "]
}

# Give every exception its reason as a comment
# write_sdc keeps -comment and merges no exceptions whose comments differ,
# so each one comes out as written.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::sta::$command ::sta::timer_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set reason [written_reason COMMAND]
    if {$reason eq ""} {
      error "COMMAND in $::sdc_site has no written reason"
    }
    ::sta::timer_COMMAND {*}$args -comment $reason
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}

# Note the reasons of case analysis and derates
# These take no -comment, so the reasons go back in as comment lines after
# write_sdc, keyed by command, type and object.
set noted_reasons [dict create]
proc note_reason {key} {
  set reason [written_reason [lindex $key 0]]
  if {$reason ne ""} {
    dict set ::noted_reasons $key $reason
  }
}
rename ::sta::set_case_analysis ::sta::timer_set_case_analysis
proc ::sta::set_case_analysis {value objects} {
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    note_reason [list set_case_analysis $name]
  }
  ::sta::timer_set_case_analysis $value $objects
}
rename ::sta::set_timing_derate ::sta::timer_set_timing_derate
proc ::sta::set_timing_derate {args} {
  set type [lsearch -inline -regexp $args {^-(cell_delay|cell_check|net_delay)$}]
  set objects [lindex $args end]
  if {[string is double -strict $objects]} {
    note_reason [list set_timing_derate $type]
  } else {
    foreach cell $objects {
      note_reason [list set_timing_derate $type [get_name $cell]]
    }
  }
  ::sta::timer_set_timing_derate {*}$args
}
foreach command {set_case_analysis set_timing_derate} {
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}

# Read the mode's constraints on the built tree
# The files are sourced rather than read with read_sdc, which evaluates
# their text without a file and line, so no reason could be found.
set ::clock_tree_built 1
foreach name [dict get $mode_files $mode] {
  tee -variable sdc_messages "source [file join $constraints_dir $name]"
  if {[regexp -nocase {warning|error} $sdc_messages]} {
    error "messages while reading $name"
  }
}
set_propagated_clock [all_clocks]

# Write the resolved constraints
set written [file join $::env(HANDOFF_DIR) ${handoff_name}_$mode.sdc.written]
write_sdc -no_timestamp -digits 3 $written
set file [open $written]
set text [string trimright [read $file] "\n"]
close $file
file delete $written

# Split the text into whole commands
set commands {}
set command ""
foreach line [split $text "\n"] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command "\n"
    continue
  }
  lappend commands $command
  set command ""
}

# Drop the header lines that list this session's libraries
set commands [lsearch -all -inline -not -regexp $commands {^# (generated-by|libraries):}]

# Leave every corner's session its own library
# The drivers and the macro derates name the libraries of the first corner,
# and each macro derate comes out once per corner.
set commands [lmap command $commands {regsub { -library \S+} $command {}}]
set seen [dict create]
set commands [lmap command $commands {
  if {[dict exists $seen $command] && [string match "set_timing_derate *" $command]} {
    continue
  }
  dict set seen $command 1
  set command
}]

# Find the reason of each command
proc command_reason {command} {
  if {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path) .* -comment \{([^\}]*)\}$} $command -> kind reason]} {
    return $reason
  }
  if {![regexp {^(set_case_analysis|set_timing_derate) } $command -> name]} {
    return ""
  }
  set objects {}
  regexp {\[get_(?:ports|lib_cells) \{([^\}]*)\}\]} $command -> objects
  set key [list $name]
  if {$name eq "set_timing_derate"} {
    lappend key [lsearch -inline -regexp [split $command] {^-(cell_delay|cell_check|net_delay)$}]
  }
  foreach object $objects {
    lappend key [lindex [split $object /] end]
  }
  if {[dict exists $::noted_reasons $key]} {
    return [dict get $::noted_reasons $key]
  }
  return ""
}

# Group the derates by reason
# write_sdc orders them by cell, which would part the early and late derate
# of one reason.
set derates [dict create]
foreach command $commands {
  if {[string match "set_timing_derate *" $command]} {
    dict lappend derates [command_reason $command] $command
  }
}
set ordered {}
foreach command $commands {
  if {![string match "set_timing_derate *" $command]} {
    lappend ordered $command
  } elseif {[dict size $derates] > 0} {
    lappend ordered {*}[concat {*}[dict values $derates]]
    set derates {}
  }
}

# Write each reason above its commands
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set output [list "# frl_bridge $title, hand-off constraints" \
  "# Times are in ps and loads in fF. Port delays count from the clock" \
  "# arrival at their -reference_pin, a port register near the mean arrival" \
  "# of its clock tree." \
  "set_units -time ps -capacitance fF" ""]
set last_reason ""
foreach command $ordered {
  set reason [command_reason $command]
  if {$reason ne "" && $reason ne $last_reason} {
    lappend output "" "# $reason"
  }
  set last_reason $reason
  lappend output $command
}
set file [open [file join $::env(HANDOFF_DIR) ${handoff_name}_$mode.sdc] w]
puts $file [join $output "\n"]
close $file

# Count the exceptions and their reasons
set exceptions [lsearch -all -inline -regexp $ordered {^set_(false_path|max_delay|min_delay|multicycle_path) }]
set explained [lsearch -all -inline -regexp $exceptions { -comment \{[^\}]+\}$}]
puts "${handoff_name}_$mode.sdc: [llength $ordered] commands, [llength $exceptions] exceptions, [llength $explained] with reasons"
if {[llength $explained] != [llength $exceptions]} {
  error "[expr {[llength $exceptions] - [llength $explained]}] exceptions lost their reasons"
}
