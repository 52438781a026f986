# frl_bridge functional mode

set constraints_dir [file dirname [file normalize [info script]]]

# core_clk
# A speed grade's constraints set its period and setup uncertainty before
# reading this file. The crossings below that take core_clk's period follow.
if {![info exists ::core_clk_period]} {
    set ::core_clk_period 941.176
    set ::core_clk_setup_uncertainty 28.3
}
create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup $::core_clk_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# sdi_clk
create_clock -name sdi_clk -period 6734 [get_ports sdi_clk]
set_clock_uncertainty -setup 202.1 [get_clocks sdi_clk]
set_clock_uncertainty -hold 8 [get_clocks sdi_clk]

# frl_clk
create_clock -name frl_clk -period 3600 [get_ports frl_clk]
set_clock_uncertainty -setup 108 [get_clocks frl_clk]
set_clock_uncertainty -hold 8 [get_clocks frl_clk]

# ring_clk
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test inputs
# The flow reads this file through flow.sdc, which sets test_inputs_free so
# that placement and repair also time the scan links and the registers
# behind the clock gates. Sign-off reads it alone.
if {![info exists ::test_inputs_free] || !$::test_inputs_free} {
    # Hold scan_en low, so the scan flops take D and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # Hold test_mode low, so each domain takes its reset from its synchronizer
    set_case_analysis 0 [get_ports test_mode]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Widen the fakeram delay derates to 10%, because their Liberty has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
# Raise their setup and hold times by 10% as well. The early derate scales hold
# checks, so both sides take 1.10.
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

source [file join $constraints_dir ports.sdc]
source /opt/signoff/sdc.tcl

# SDI ingress
set sdi_inputs [get_ports {sdi_rx*_data[*] sdi_rx*_valid}]
set sdi_arrival [at_mean_arrival sdi_clk]
set_input_delay {*}$sdi_arrival -max 3000 $sdi_inputs
set_input_delay {*}$sdi_arrival -min 0 $sdi_inputs

# FRL egress
set frl_outputs [get_ports {frl_tx*_data[*]}]
set frl_arrival [at_mean_arrival frl_clk]
set_output_delay {*}$frl_arrival -max 1450 $frl_outputs
set_output_delay {*}$frl_arrival -min 0 $frl_outputs

# Register ring
set ring_inputs [get_ports {ring_rx_data[*] ring_rx_valid}]
set ring_outputs [get_ports {ring_tx_data[*] ring_tx_valid}]
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 10000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 10000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Resets
# Bound core_rst_n to one core_clk period, because its assertion is asynchronous and its release is synchronized
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
# Skip hold on core_rst_n, because reset_sync retimes its release
set_false_path -hold -from [get_ports core_rst_n]
# Bound sdi_rst_n to one sdi_clk period, because its assertion is asynchronous and its release is synchronized
set_max_delay 6734 -ignore_clock_latency -from [get_ports sdi_rst_n]
# Skip hold on sdi_rst_n, because reset_sync retimes its release
set_false_path -hold -from [get_ports sdi_rst_n]
# Bound frl_rst_n to one frl_clk period, because its assertion is asynchronous and its release is synchronized
set_max_delay 3600 -ignore_clock_latency -from [get_ports frl_rst_n]
# Skip hold on frl_rst_n, because reset_sync retimes its release
set_false_path -hold -from [get_ports frl_rst_n]
# Bound ring_rst_n to one ring_clk period, because its assertion is asynchronous and its release is synchronized
set_max_delay 20000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Skip hold on ring_rst_n, because reset_sync retimes its release
set_false_path -hold -from [get_ports ring_rst_n]

# sdi_clk and core_clk
# Bound the ingress FIFO crossing to one core_clk period, because its Gray pointers and words pass synchronizers
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks sdi_clk] -to [get_clocks core_clk]
# Skip hold on the ingress FIFO crossing, because the clocks are asynchronous
set_false_path -hold -from [get_clocks sdi_clk] -to [get_clocks core_clk]
# Bound the ingress FIFO read pointer to one core_clk period, because it crosses through a Gray synchronizer
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sdi_clk]
# Skip hold on the ingress FIFO read pointer, because the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sdi_clk]

# core_clk and frl_clk
# Bound the lane FIFO crossing to one core_clk period, because its Gray pointers and words pass synchronizers
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks frl_clk]
# Skip hold on the lane FIFO crossing, because the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks frl_clk]
# Bound the lane FIFO read pointer to one core_clk period, because it crosses through a Gray synchronizer
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks frl_clk] -to [get_clocks core_clk]
# Skip hold on the lane FIFO read pointer, because the clocks are asynchronous
set_false_path -hold -from [get_clocks frl_clk] -to [get_clocks core_clk]

# ring_clk and core_clk
# Bound the configuration and command crossings to one core_clk period, because their handshakes pass synchronizers
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Skip hold on the configuration and command crossings, because the clocks are asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound the status crossing and the handshake acknowledges to one core_clk period, because they pass synchronizers
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Skip hold on the status crossing and the acknowledges, because the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
