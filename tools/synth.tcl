# frl_bridge synthesis

# Settings from tools/synth.mk, sources on the command line
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set flavours $::env(SYNTH_VT)
set_thread_count $::env(THREADS)

# Read the slow corner, the default flavour first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Read the RVT buffers only for the port driver that the constraints name
if {"RVT" ni $flavours} {
    read_liberty -dont_use {*_ASAP7_75t_R} $::env(DRIVER_LIB)
}

# Read the macros last, since the first library sets the units
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Keep the platform's bar on the smallest drive strengths
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Map every register to DFFHQNx1, which layout swaps for SDFHx1. Reset
# synchronizers keep DFFASRHQNx1, the only flop with an asynchronous reset.
set_dont_use {DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHL* DLL* SDF*}

# Take flops and clock gates from the default flavour alone
foreach vt [lrange $flavours 1 end] {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    set_dont_use [list DFF*_ASAP7_75t_$tag ICG*_ASAP7_75t_$tag]
}

# Keep registers by name and polarity, so that equivalence and the RTL check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$argv

# Keep the units apart for the count by unit
# The flow's netlist is flat. This run only counts, since the boundaries
# stop some optimization across units.
set units {sdi_ingress deskew raster staging packer lane_fifo frl_egress core_control
           mirror_sync command_sync ring_node reset_sync}
if {[info exists ::env(SYNTH_UNITS)]} {
    set_keep_hierarchy $units
}

# A speed grade's constraints read the shared files in constraints/
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# Restate each reset port's bound without -ignore_clock_latency. With it,
# gatesyn's estimate leaves the test-mode reset paths to the data pins only a
# few ps and relaxes the whole clock.
foreach domain {core sdi frl ring} {
    set_max_delay [get_property [get_clocks ${domain}_clk] period] -from [get_ports ${domain}_rst_n]
}

# Keep the instantiated clock gates, the always-enabled ones too
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        set_dont_touch $cell
    }
}

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
if {[info exists ::env(SYNTH_UNITS)]} {
    report_cell_usage > $out/unit_usage.txt
}

# Count the cells by kind
set counts [dict create cells 0 logic 0 flops 0 gates 0 buffers 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
    set name [get_name [get_property $cell liberty_cell]]
    set area [get_property $cell area]
    dict incr counts cells
    if {[string match fakeram* $name]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts gates
    } elseif {[regexp {^(BUF|HB|TIE)} $name]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set report [open $out/counts.txt w]
puts $report [format "%-16s %d" "cells" [dict get $counts cells]]
puts $report [format "%-16s %d" "logic cells" [dict get $counts logic]]
puts $report [format "%-16s %d" "flops" [dict get $counts flops]]
puts $report [format "%-16s %d" "clock gates" [dict get $counts gates]]
puts $report [format "%-16s %d" "buffers, ties" [dict get $counts buffers]]
puts $report [format "%-16s %d" "macros" [dict get $counts macros]]
puts $report [format "%-16s %.1f" "cell area um2" $cell_area]
puts $report [format "%-16s %.1f" "macro area um2" $macro_area]
puts $report [format "%-16s %.1f%%" "SLVT share" [expr {100.0 * [dict get $counts slvt] / max($standard, 1)}]]
close $report
