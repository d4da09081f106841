# 48% OUTLINE, ROOM AT THE MIDDLE CHANNELS' CORNERS
set utilization 0.48
set die_outline {}
set corner_keepout 40.0
