# Plain global route of a stage

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]
if {![info exists ::env(ROUTE_ESTIMATE_DB)] || ![file exists $::env(ROUTE_ESTIMATE_DB)]} {
  puts "route_estimate: FAIL, no database to read (set ROUTE_ESTIMATE_DB)"
  exit 1
}

# Route a copy without timing
# Two placements are compared on the same terms, so the route takes no
# constraints, no trunk layers and no non-default rules.
read_db $::env(ROUTE_ESTIMATE_DB)
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -verbose -allow_congestion
puts "route_estimate: routed $::env(ROUTE_ESTIMATE_DB)"
