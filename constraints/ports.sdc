# Port drivers and loads

# Drive every input, clocks included, from the chip's standard buffer
# The hand-off timing views are written without the drivers, which would
# otherwise count into every arc.
if {![info exists ::ports_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load every port, inputs included, with the wire to its neighbour
set_load 10 [all_inputs]
set_load 10 [all_outputs]
