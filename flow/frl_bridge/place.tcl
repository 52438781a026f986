# frl_bridge placement repair and legalization

set ::env(STAGE_INPUT) 3_gplace
source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement

# Release the ingress regions
# They hold each link's FIFO in the west band during global placement only.
# Legalization would keep every cell outside a group out of its region, so
# that the port, hold and clock buffers of the FIFOs could not be placed
# among them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "place: released group [$group getName], [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports and split the tie cells
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Repair slew, load and fanout
repair_design -slew_margin 10 -cap_margin 10

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies
global_connect
check_supplies

write_stage 4_place
report_stage 4_place
