# frl_bridge spare cells

# Read the committed list
set spare_list [project_file SPARE_LIST spares/spares.txt]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spares {}
set file [open $spare_list]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "unread line in $spare_list: $line"
  }
  lappend spares $line
}
close $file
puts "spares: [llength $spares] cells in $spare_list"

# Place each cell fixed at its listed position
foreach spare $spares {
  lassign $spare name master_name x y orientation
  if {[$block findInst $name] ne "NULL"} {
    error "spare $name is already in the design"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX} $orientation]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Tie the inputs to the tie cells of the same group and row
# Inputs take the row's low and high tie in turn, and a flop's clock is
# always low, so that no clock tree reaches it. Outputs stay open.
set tie_count 0
set input_count 0
foreach spare $spares {
  lassign $spare name master_name x y
  if {[string match TIE* $master_name]} {
    [$block findInst $name] setDoNotTouch 1
    continue
  }
  regexp {^(spare_g[0-9]+)_} $name -> group
  set ties {}
  foreach level {lo hi} {
    set tie_inst ""
    foreach other $spares {
      if {[string match ${group}_tie${level}_* [lindex $other 0]] && [lindex $other 3] == $y} {
        set tie_inst [$block findInst [lindex $other 0]]
      }
    }
    if {$tie_inst eq ""} {
      error "no tie $level cell in the row of $name"
    }
    set tie_pin [$tie_inst findITerm [expr {$level eq "lo" ? "L" : "H"}]]
    set net [$tie_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$tie_inst getName]_net]
      $tie_pin connect $net
      incr tie_count
    }
    lappend ties $net
  }
  set inst [$block findInst $name]
  set turn 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      $iterm connect [lindex $ties 0]
    } else {
      $iterm connect [lindex $ties $turn]
      set turn [expr {1 - $turn}]
    }
    incr input_count
  }

  # Keep repair away from the spare gates
  # The flops stay free, because the tree builder stops on a flop that
  # repair may not touch.
  if {![string match SDF* $master_name]} {
    $inst setDoNotTouch 1
  }
}
puts "spares: $input_count inputs on $tie_count tie cells"
