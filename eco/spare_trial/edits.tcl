# Spare trial edits

# Pass one ring node register output through a spare inverter pair
# The net runs from u_ring.stage_data[4][0] to an inverter and to the scan
# input of the next register, in the ring_clk domain, beside group g36.
insert_inverter_pair _00009_ spare_g36_inv_2 spare_g36_inv_3
