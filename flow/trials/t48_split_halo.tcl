# 48% OUTLINE, EACH BANK'S OWN BUFFER ON THE SHARED NETS, WIDER MACRO SIDE HALOS
# The detailed route of run r17g kept 16 shorts at the macro corners where the middle channels meet
# the spine, and the router asked for more room there. Rows now stop two sites further from each
# macro's sides.
set utilization 0.48
set die_outline {}
set split_units {u_session_table.u_bank_0 u_session_table.u_bank_1}
set pin_side_keepout 5.52
