# 48% OUTLINE, OUTER GAPS OPEN TO THE PLACER
# At 48% the soft blockages over the bands and outer channels left the placer 673,664 um2 of free
# rows for 436,077 um2 of cells, and its routability passes then raised the target density to 0.90.
set utilization 0.48
set die_outline {}
set outer_gaps {}
