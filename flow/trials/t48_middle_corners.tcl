# 48% OUTLINE, APB REGISTERS IN THE MIDDLE AND ROOM AT THE MIDDLE CHANNELS' CORNERS
set utilization 0.48
set die_outline {}
set corner_keepout 40.0
set placement_regions {
  apb middle {330 230 85} {u_apb_regs.*}
}
