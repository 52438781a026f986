# frl_bridge hand-off views

source [file join [file dirname [info script]] .. lib.tcl]
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

# Abstract and pin orders
if {$view eq "abstract"} {
  read_db [file join $::env(LAYOUT_DIR) 6_final.odb]
  write_abstract_lef -bloat_occupied_layers [file join $out frl_bridge.lef]

  # List each edge's pins in order, north to south or west to east
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach edge {west east north south} {
    set rows {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side ""
        if {$x <= [$die xMin] + 1000} {set side west}
        if {$x >= [$die xMax] - 1000} {set side east}
        if {$y >= [$die yMax] - 1000} {set side north}
        if {$y <= [$die yMin] + 1000} {set side south}
        if {$side ne $edge} continue
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        if {$edge eq "west" || $edge eq "east"} {
          lappend rows [list [expr {-$y}] [$bterm getName] $layer [microns $x] [microns $y]]
        } else {
          lappend rows [list $x [$bterm getName] $layer [microns $x] [microns $y]]
        }
      }
    }
    set file [open [file join $out pins_$edge.txt] w]
    puts $file "# pin layer x_um y_um, [expr {$edge in {west east} ? {north to south} : {west to east}}]"
    foreach row [lsort -integer -index 0 $rows] {
      puts $file [join [lrange $row 1 end] " "]
    }
    close $file
    puts "pins_$edge.txt: [llength $rows] pins"
  }
  exit
}

# Timing model of one corner
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output. The port drivers stay out, since the chip's own
# drivers are timed at the chip level.
define_corners $view
read_corner $view
read_db [file join $::env(LAYOUT_DIR) 6_final.odb]
set ::clock_tree_built 1
set ::ports_without_drivers 1
read_sdc [file join [file dirname [info script]] .. .. constraints func.sdc]
read_sdc [file join [file dirname [info script]] .. .. constraints func_scan.sdc]
read_spef [file join $::env(LAYOUT_DIR) 6_final.spef]
set_propagated_clock [all_clocks]
write_timing_model -library_name frl_bridge_$view [file join $out frl_bridge_$view.lib]
puts "frl_bridge_$view.lib written"
