# Status fix edits

# Refuse commands during a flush
# The command crossing's idle term is AND2 _38477_ of ~ack_sync and ~req
# (_12354_). Its ~req input now takes ~req & ~flush, where _36963_ is the
# crossing's ~flush, so CMD_BUSY reads 1 while the core end is in reset and
# the ring node drops and flags a guarded write. Group g22 lies beside the
# ring node's command logic.
take_spare spare_g22_nand2_0 NAND2*
take_spare spare_g22_inv_2 INV*
reconnect spare_g22_nand2_0 A _12354_
reconnect spare_g22_nand2_0 B _36963_
reconnect spare_g22_nand2_0 Y eco_command_flush_n
reconnect spare_g22_inv_2 A eco_command_flush_n
reconnect spare_g22_inv_2 Y eco_command_idle
reconnect _38477_ B eco_command_idle

# Set UNDERFLOW from the level
# XNOR2 _39315_ gives sync ^ last to the status bit's OA331 _39316_. With
# its B input tied high it passes the synchronized level instead, and
# u_control.underflow_last keeps only its scan load.
reconnect _39315_ B spare_g22_tiehi_1_net
