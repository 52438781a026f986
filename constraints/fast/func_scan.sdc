# frl_bridge_fast functional mode, scan links

# core_clk at 1.3333 GHz
set ::core_clk_period 750

source [file join [file dirname [file dirname [file normalize [info script]]]] func_scan.sdc]
