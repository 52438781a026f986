# frl_bridge power grid

set ::env(STAGE_INPUT) 1_floorplan
source [file join [file dirname [info script]] setup.tcl]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the core
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 1.2
# The M8 and M9 straps take the layers' largest width, 2 um. At 1.6 um the
# stack's centre, halfway between two VDD bump rows, read 2.13% of drop.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.0 -pitch 25.0 -offset 6.0
# A grade that draws more current may add M8 strap pairs halfway between
# these, which no signal uses, to carry current from the east edge to the
# last bump column. Their number keeps the last pair inside the core, so
# that the M9 supply pins keep their length.
set m8_pairs [expr {[info exists ::env(GRID_M8_PAIRS)] && $::env(GRID_M8_PAIRS) ne "" ? $::env(GRID_M8_PAIRS) : 0}]
if {$m8_pairs > 0} {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 18.5 -nets VDD -number_of_straps $m8_pairs
  add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 24.5 -nets VSS -number_of_straps $m8_pairs
}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than the generator does, because its
# default arrays break the cut spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 rails to the M5 straps above them
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the supplies
check_supplies

write_stage 2_grid
