# frl_bridge_fast flow constraints

# core_clk at 1.3333 GHz, with 3% setup uncertainty
set ::core_clk_period 750
set ::core_clk_setup_uncertainty 22.5

source [file join [file dirname [file dirname [file normalize [info script]]]] flow.sdc]
