# Spare pins that the status fix connects
# spare pin net
spare_g22_nand2_0 A _12354_
spare_g22_nand2_0 B _36963_
spare_g22_nand2_0 Y eco_command_flush_n
spare_g22_inv_2 A eco_command_flush_n
spare_g22_inv_2 Y eco_command_idle
spare_g22_tiehi_1 H spare_g22_tiehi_1_net
