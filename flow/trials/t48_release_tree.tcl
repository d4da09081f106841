# 48% OUTLINE, THE TREE OF RELEASE 1.1
# The settings of t48_split_halo with clk_core's tree built as release 1.1 built it: no registers
# clocked early, no wide rule, two balancing rounds that each pad to the latest register as it
# then stands, and leaves sized from 200 ps at ss. That tree's frozen route ended with no marker
# (run r17h), and every tree tried since broke it (runs r19, r21, r22, r26).
set utilization 0.48
set die_outline {}
set split_units {u_session_table.u_bank_0 u_session_table.u_bank_1}
set pin_side_keepout 5.52
set early_registers {}
set wide_rule ""
set pad_delay 0.25
set balance_rounds 2
set balance_retarget 1
set clock_leaf_slew 0.200
