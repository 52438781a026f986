# Layout flow library

proc kit_file {args} {
  return [file join $::env(PLATFORM_DIR) {*}$args]
}

# Read one corner's Liberty, every flavour plus the macros
proc read_corner {corner} {
  set process [string toupper $corner]
  foreach flavour {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner [kit_file lib NLDM asap7sc7p5t_[format $group $flavour $process]]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner [kit_file lib NLDM $macro.lib]
  }
}

proc read_kit_lefs {} {
  read_lef [kit_file lef asap7_tech_1x_201209.lef]
  foreach flavour {L R SL} {
    read_lef [kit_file lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_lef [kit_file lef $macro.lef]
  }
}

# Options that the make include may add to repair, extraction and the tree
# The router's own options go there, so that the scripts keep to the
# commands and options of OpenROAD.
set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : ""}]
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]

# Files that a speed grade gives in its own version
# A grade names its constraints folder, trunk list and spare list in the
# environment. Without them the files of the 1.0625 GHz grade are read.
set ::project_dir [file normalize [file join [file dirname [info script]] ..]]

proc project_file {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return [file join $::project_dir $default]
}

proc constraints_file {name} {
  return [file join [project_file CONSTRAINTS_DIR constraints] $name]
}

proc read_stage {name} {
  read_db [file join $::env(LAYOUT_DIR) $name.odb]
}

proc write_stage {name} {
  set base [file join $::env(LAYOUT_DIR) $name]
  write_db $base.odb
  write_def $base.def
  puts "wrote $base.odb and $base.def"
}

# Scan twin of a plain flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive kit]} {
    return SDF$edge${drive}_$kit
  }
  return ""
}

proc is_flop {master_name} {
  return [string match DFF* $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[1-4]_} $master_name]
}

# Reset synchronizer stages stay plain flops
# A stage is told by its asynchronous reset as well as its name, because
# the FIFOs' own reset synchronizers (*_rst_sync) are sync_2ff flops that
# must take part in scan.
proc scan_exempt {inst} {
  if {![regexp {(reset|rst)_sync[./]} [$inst getName]]} {
    return 0
  }
  return [expr {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"}]
}

# Macros of one master whose hierarchical name holds the given instance
proc find_macros {master_name tag} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "(^|\[./\])${tag}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Stop on any supply pin left off the grid
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $loose 0 19] {
    puts "unconnected supply pin: $pin"
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins are not on the grid"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supply pins: all connected"
}

# Worst setup slack per clock and totals at the slow corner
proc report_stage {name} {
  set block [ord::get_db_block]
  set cells 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts "== $name"
  puts [format "cells %d (taps %d apart), cell area %.1f um2, macros %.1f um2" $cells $taps $cell_area $macro_area]
  puts [format "utilization %.2f %% of a %.1f x %.1f um core" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [microns [$core dx]] [microns [$core dy]]]
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set paths [find_timing_paths -path_group $clock_name -path_delay max -corner ss -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "worst setup slack %-9s none" $clock_name]
      continue
    }
    puts [format "worst setup slack %-9s %.1f ps" $clock_name [get_property [lindex $paths 0] slack]]
  }
  report_tns -digits 1
  report_worst_slack -max -digits 1
}
