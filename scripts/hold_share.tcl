# Hold buffer share of cell area

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

set limit_pct 8.0

# Read the layout
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
  puts "hold_share: FAIL, no layout to read (set CHECK_DEF to a repaired DEF)"
  exit 1
}
read_kit_lefs
read_def $::env(CHECK_DEF)
puts "hold_share: read $::env(CHECK_DEF)"

# Sum cell and hold buffer area
# The repair step names every buffer that it inserts for hold holdN, so the
# name finds them. Fill, decap, taps and macros are not standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
dict for {name count} $hold_masters {
  puts [format "hold_share: %6d x %s" $count $name]
}

# Judge the share
# A layout without a single hold buffer has not been through hold repair,
# so it fails rather than pass at 0 %.
if {$cell_area == 0.0 || $hold_count == 0} {
  puts "hold_share: FAIL, $hold_count hold buffers found in [format %.1f $cell_area] um2 of cells"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %d hold buffers, %.1f of %.1f um2, %.2f %% (limit under %.0f %%)" \
  $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
  puts "hold_share: FAIL"
  exit 1
}
puts "hold_share: PASS"
exit 0
