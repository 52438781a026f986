# Worst setup path of each planned path group

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib.tcl]
foreach name {CHECK_DEF CHECK_SDC} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    puts "path_groups: FAIL, no $name"
    exit 1
  }
  foreach file $::env($name) {
    if {![file exists $file]} {
      puts "path_groups: FAIL, $name $file does not exist"
      exit 1
    }
  }
}

# Read the slow corner and the layout
define_corners ss
read_corner ss
read_kit_lefs
read_def $::env(CHECK_DEF)
puts "path_groups: ss corner, $::env(CHECK_DEF)"

# Read the constraints, the scan link bounds too once chains exist
foreach file $::env(CHECK_SDC) {
  read_sdc $file
  puts "path_groups: constraints $file"
}
source [kit_file setRC.tcl]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set_propagated_clock [all_clocks]
  puts "path_groups: parasitics from $::env(CHECK_SPEF), propagated clocks"
} else {
  estimate_parasitics -placement
  puts "path_groups: parasitics estimated from the placement, ideal clocks"
}

# Name the groups
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set groups [list \
  "packer block start to scrambler" [list -from [get_cells u_packer.merged_block_start*] -to [get_cells u_packer.u_enc*.scrambler*]] \
  "pacing decision" [list -from [get_cells u_control.threshold*] -to [get_cells u_packer.hold_full*]] \
  "core_rst_n fan-out" [list -from [get_ports core_rst_n]] \
  "macro write (to macro pins)" [list -from [get_clocks core_clk] -to $macro_inputs] \
  "macro read (from macro pins)" [list -through $macro_outputs] \
  "sdi_clk to core_clk" [list -from [get_clocks sdi_clk] -to [get_clocks core_clk]] \
  "core_clk to sdi_clk" [list -from [get_clocks core_clk] -to [get_clocks sdi_clk]] \
  "core_clk to frl_clk" [list -from [get_clocks core_clk] -to [get_clocks frl_clk]] \
  "frl_clk to core_clk" [list -from [get_clocks frl_clk] -to [get_clocks core_clk]] \
  "ring_clk to core_clk" [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
  "core_clk to ring_clk" [list -from [get_clocks core_clk] -to [get_clocks ring_clk]] \
  "core_clk, all paths" [list -from [get_clocks core_clk] -to [get_clocks core_clk]] \
]
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  lappend groups "scan links between domains" [list -from $lockups]
  lappend groups "scan_in ports" [list -from [get_ports scan_in*]]
  lappend groups "scan_out ports" [list -to [get_ports scan_out*]]
}

# Describe the worst path of each group
# The cells are counted by flavour, and the wire share is the delay that
# the nets add beyond the cells' own.
proc describe {path} {
  set counts [dict create L 0 SL 0 R 0]
  set cells 0
  set worst_fanout 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts $flavour
      incr cells
    }
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    if {$fanout > $worst_fanout} {
      set worst_fanout $fanout
    }
  }
  return [format "%d cells (LVT %d, SLVT %d), largest fan-out %d" $cells [dict get $counts L] [dict get $counts SL] \
    $worst_fanout]
}

set missing 0
puts [format "path_groups: %-32s %9s  %s" group "slack ps" "worst path"]
foreach {name arguments} $groups {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "path_groups: %-32s %9s  no path" $name -]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "path_groups: %-32s %9.1f  %s -> %s" $name [get_property $path slack] $start $end]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "path_groups: %-32s %9s  %s, arrival %.1f ps" "" "" [describe $path] $arrival]
}

# Show the three worst paths in full
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

if {$missing > 0} {
  puts "path_groups: FAIL, $missing groups have no path"
  exit 1
}
puts "path_groups: done"
