# 48% OUTLINE, ROOM FOR THE ECO
# Release 1.1's tree (trial t48_release_tree) with every leaf sized to the ECO's clock slew rule,
# free sites beside the registers that the ECO buffers for hold, and wider middle channels.
set utilization 0.48
set die_outline {}
set split_units {u_session_table.u_bank_0 u_session_table.u_bank_1}
set pin_side_keepout 5.52
set early_registers {}
set wide_rule ""
set pad_delay 0.25
set balance_rounds 2
set balance_retarget 1

# On run r26f's layout, every leaf at or under 0.125 ns at ss on the placement's estimate read at
# most 0.102 ns at tt once routed at the raised capacitance, and one at 0.126 ns read 0.140 ns. The
# 9 leaves that the ECO sized there (0.141 to 0.162 ns at tt) read 0.154 to 0.201 ns on the
# estimate. Leaves at the east mouth of channel 2 were routed on up to twice their span.
set clock_leaf_slew 0.125

# The global routes of the 48% trials overflow across the middle channels (channel 3 beside the
# bitmap and link RAMs, both mouths of channel 2), and not in the outer channels, where only the
# page RAMs' pins and their buffers lie. One macro grid step of each outer channel goes to each
# middle one: 18.16, 80.26, 85.50 and 18.16 um from 25.06, 73.36, 78.60 and 25.06.
set channel_shares {0.08 0.33 0.35 0.08}

# Sites from the hold budget of r26f's ECO before repair, in buf_1 of 3 sites: the PHY RX input
# registers miss by 0.144 ns at ff, the state link entries by 0.026 ns and the first register of
# a chain by 0.072 ns, and one buf_1 beside its register gives about 0.07 ns there. The APB hold
# registers keep +0.067 ns and get room for one.
set hold_room {
  u_rx_parser.input_* 9
  u_emu_link.u_state_fifo.g_entry*.entry_* 3
  u_apb_regs.held_* 3
}
set chain_head_room 6
