# frl_bridge functional mode, scan links

# The scan flops keep their SI arcs in func mode, so each scan link that
# changes domain is a path between asynchronous clocks. Every such link runs
# from a lockup latch on its source clock, which the names below give as
# scan_lockup_SOURCE_DESTINATION, to the first flop of the next domain.

# Stop when core_clk's period is unknown, because it bounds the links below
if {![info exists ::core_clk_period]} {
    error "func_scan.sdc is read after func.sdc, which sets core_clk's period"
}

# sdi_clk to core_clk
# Bound the scan link into the core to one core_clk period, because scan_en deselects SI in func mode and the clocks are asynchronous
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_cells scan_lockup_sdi_core]
# Skip hold on the scan link into the core, because the clocks are asynchronous
set_false_path -hold -from [get_cells scan_lockup_sdi_core]

# core_clk to frl_clk
# Bound the scan link into egress to one core_clk period, because scan_en deselects SI in func mode and the clocks are asynchronous
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_cells scan_lockup_core_frl]
# Skip hold on the scan link into egress, because the clocks are asynchronous
set_false_path -hold -from [get_cells scan_lockup_core_frl]

# frl_clk to ring_clk
# Bound the scan link into the ring node to one frl_clk period, because scan_en deselects SI in func mode and the clocks are asynchronous
set_max_delay 3600 -ignore_clock_latency -from [get_cells scan_lockup_frl_ring]
# Skip hold on the scan link into the ring node, because the clocks are asynchronous
set_false_path -hold -from [get_cells scan_lockup_frl_ring]

# Scan ports
# Bound scan_in to one core_clk period, because it reaches only SI pins, which scan_en deselects in func mode
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Bound scan_out to one core_clk period, because nothing samples it in func mode
set_max_delay $::core_clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
