# 48% OUTLINE, LOGIC PLACED BY THE DATA FLOW
# The session banks in the spine beyond the page-row cuts, the outer page RAMs' read merge in the bands
set utilization 0.48
set die_outline {}
set placement_regions {
  bank_0     spine {north 2} {u_session_table.u_bank_0.*}
  bank_1     spine {south 4} {u_session_table.u_bank_1.*}
  read_north band  {north}   {u_buffer_manager.u_release.read_north* u_buffer_manager.u_release.u_north_gate.*}
  read_south band  {south}   {u_buffer_manager.u_release.read_south* u_buffer_manager.u_release.u_south_gate.*}
}
