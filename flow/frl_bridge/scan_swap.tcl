# Scan flop swap

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Sort the flops
set flops {}
set exempt 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name]} {
    continue
  }
  if {[scan_exempt $inst]} {
    incr exempt
  } elseif {[scan_twin $master_name] eq ""} {
    lappend plain "[$inst getName] ($master_name)"
  } else {
    lappend flops $inst
  }
}
foreach flop $plain {
  puts "no scan twin: $flop"
}

# Rebuild each flop as its twin under the same name
# The twin has two more pins, which odb's own master swap refuses. SI loops
# back to the flop's own QN until the chains are stitched after global
# placement, because one tie net for all SI pins would pull every flop
# together in global placement and get a buffer tree of its own.
foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
}
puts "scan swap: [llength $flops] flops now scan flops, $exempt synchronizer stages and [llength $plain] others left plain"
