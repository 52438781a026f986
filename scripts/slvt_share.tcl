# SLVT share of placed cells

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

set limit_pct 32.0

# Read the layout
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
  puts "slvt_share: FAIL, no layout to read (set CHECK_DEF to a placed DEF)"
  exit 1
}
read_kit_lefs
read_def $::env(CHECK_DEF)
puts "slvt_share: read $::env(CHECK_DEF)"

# Count placed cells by flavour
# Fill, decap (both CORE SPACER in the kit), taps and the macros are left out,
# because they have no threshold flavour to choose.
set cells 0
set slvt 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
      || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Judge the share
if {$cells == 0 || $unplaced > 0} {
  puts "slvt_share: FAIL, $cells cells of which $unplaced are not placed"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d SLVT of %d placed cells, %.2f %% (limit %.0f %%)" $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
exit 0
