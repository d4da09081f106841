# 48% OUTLINE
# The specification's outline at 30 sessions, with the floorplan as built, routed in detail (run r12)
set utilization 0.48
set die_outline {}
