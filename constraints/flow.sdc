# frl_bridge flow constraints

# Read the functional constraints with scan_en and test_mode left free, so
# that placement and repair time the scan links and the registers behind the
# clock gates as well. Sign-off holds both inputs by case analysis instead.
set ::test_inputs_free 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset ::test_inputs_free

# Test inputs
# They hold still in operation and are timed against test_clk in shift mode.
# Here scan_en and scan_in count from core_clk, so that the scan enable gets
# a buffer tree and no SE or SI pin is left untimed, within a fifth of the
# test clock period. test_mode only selects the reset sources, whose loads
# are timed from the reset synchronizers.
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_in[*]}]
set_output_delay 0 -clock core_clk [get_ports {scan_out[*]}]
set_max_delay 2000 -from [get_ports {scan_en test_mode scan_in[*]}]
set_max_delay 2000 -to [get_ports {scan_out[*]}]
# Skip hold from scan_en and test_mode, because both settle before any clock
# pulse that samples them
set_false_path -hold -from [get_ports {scan_en test_mode}]
