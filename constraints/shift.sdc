# frl_bridge scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# test_clk
# The chip's clock controller drives the tester clock into all four clock
# ports during shift, so one clock times the four trees against each other.
create_clock -name test_clk -period 10000 [get_ports {core_clk sdi_clk frl_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Test inputs
# Hold scan_en high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so the reset ports bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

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
set test_arrival [at_mean_arrival test_clk]

# Scan ports
set_input_delay {*}$test_arrival -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$test_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_arrival -min 0 [get_ports {scan_out[*]}]

# Functional ports
# scan_en deselects the D pins of the port registers, so the functional
# inputs are asynchronous during shift and the outputs are not sampled.
set functional_inputs [get_ports {sdi_rx*_data[*] sdi_rx*_valid ring_rx_data[*] ring_rx_valid}]
set functional_outputs [get_ports {frl_tx*_data[*] ring_tx_data[*] ring_tx_valid}]
# Bound the functional inputs to one test_clk period, because the tester may change them at any time during shift
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
# Skip hold from the functional inputs, because scan_en deselects D during shift
set_false_path -hold -from $functional_inputs
# Bound the functional outputs to one test_clk period, because the tester does not sample them during shift
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs

# Resets
# Bound the reset ports to one test_clk period, because test_mode takes them past the synchronizers to every register
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n sdi_rst_n frl_rst_n ring_rst_n}]
# Skip hold on the reset ports, because the tester holds them inactive while the chains shift
set_false_path -hold -from [get_ports {core_rst_n sdi_rst_n frl_rst_n ring_rst_n}]

# Functional crossings
# Each functional domain is found from its clock port. The crossings between
# domains end at D pins, which scan_en deselects during shift, while the scan
# links between domains end at SI pins and keep their hold checks.
proc domain_starts {port} {
    get_fanout -from [get_ports $port] -flat -endpoints_only
}
proc domain_data_pins {port} {
    set pins {}
    foreach clock_pin [domain_starts $port] {
        set cell [get_cells -of_objects $clock_pin]
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && name == D"]
        }
    }
    return $pins
}

# The hold exceptions below are safe only if no flop takes D while scan_en
# is high. The scan shift simulation of the routed netlist shows this: every
# flop of every chain passes its SI bit unchanged (tests/scan_shift_tb.sv).

# sdi_clk and core_clk
# Skip hold on the ingress FIFO crossing, because scan_en deselects D during shift
set_false_path -hold -from [domain_starts sdi_clk] -to [domain_data_pins core_clk]
# Skip hold on the ingress FIFO read pointer, because scan_en deselects D during shift
set_false_path -hold -from [domain_starts core_clk] -to [domain_data_pins sdi_clk]

# core_clk and frl_clk
# Skip hold on the lane FIFO crossing, because scan_en deselects D during shift
set_false_path -hold -from [domain_starts core_clk] -to [domain_data_pins frl_clk]
# Skip hold on the lane FIFO read pointer, because scan_en deselects D during shift
set_false_path -hold -from [domain_starts frl_clk] -to [domain_data_pins core_clk]

# ring_clk and core_clk
# Skip hold on the configuration and command crossings, because scan_en deselects D during shift
set_false_path -hold -from [domain_starts ring_clk] -to [domain_data_pins core_clk]
# Skip hold on the status crossing and the acknowledges, because scan_en deselects D during shift
set_false_path -hold -from [domain_starts core_clk] -to [domain_data_pins ring_clk]
