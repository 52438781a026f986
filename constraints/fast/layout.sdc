# frl_bridge_fast layout constraints

source [file join [file dirname [file normalize [info script]]] flow.sdc]

# Scan inputs
# As in the revision, the grade's ring chain met hold in shift at its scan
# input by only 45 ps at ff, against the 48 ps that the integration notes
# promise the chip (run r50). Each scan input therefore takes that window as
# extra hold in the flow, on top of the core chains' 30 ps. Synthesis reads
# flow.sdc alone, since it repairs no hold.
set scan_clock_window 48
foreach port_object [get_ports {scan_in[*]}] {
    set clock [scan_port_clock [get_full_name $port_object]]
    set extra [expr {$clock eq "core_clk" ? 30 : 0}]
    set_input_delay {*}[dict get $scan_port_arrival $clock] -min [expr {-$scan_clock_window - $extra}] $port_object
}
