# 48% OUTLINE, EACH BANK'S OWN BUFFER ON THE SHARED NETS
# Without the banks' write-data registers the placer took the APB registers north and spread bank 0
# across the north page-row cut (run r17a); the write data and the lookup key now reach each bank
# through a buffer of its own.
set utilization 0.48
set die_outline {}
set split_units {u_session_table.u_bank_0 u_session_table.u_bank_1}
