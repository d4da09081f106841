# 48% OUTLINE, APB REGISTERS IN THE MIDDLE
# The register file in a box at the north end of the spine beside row 3, where the plan puts it
set utilization 0.48
set die_outline {}
set placement_regions {
  apb middle {330 230 85} {u_apb_regs.*}
}
