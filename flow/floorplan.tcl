source flow/settings.tcl
source flow/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# OUTLINE
# The core is the macro area plus the cell area at the target utilization, every flop counted
# as its scan twin, unless the outline is given. The die is a 3:2 rectangle whose long side runs
# north to south, and the core fills it but for a margin along the north and south edges.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set margins [expr {2 * $core_margin}]
if {[llength $die_outline] == 2} {
  lassign $die_outline width die_height
  set height [expr {round(($die_height - $margins) / $row_height) * $row_height}]
  # The layout check holds the placed design to the stated fill, so a netlist that no longer
  # gives it stops here.
  set fill [expr {$cell_area / ($width * $height - $macro_area)}]
  if {abs($fill - $outline_utilization) > 0.005} {
    error [format "the netlist fills the kept outline to %.1f%%, not the %.1f%% of the settings" \
      [expr {100.0 * $fill}] [expr {100.0 * $outline_utilization}]]
  }
} else {
  set core_area [expr {$macro_area + $cell_area / $utilization}]
  set width [expr {($margins + sqrt($margins ** 2 + 4 * $aspect * $core_area)) / (2 * $aspect)}]
  set width [expr {round($width / $site_width) * $site_width}]
  set height [expr {round(($width * $aspect - $margins) / $row_height) * $row_height}]
}
set core_top [expr {$core_margin + $height}]
set die_height [expr {$core_top + $core_margin}]
set width [format %.2f $width]
set height [format %.2f $height]
set core_top [format %.2f $core_top]
set die_height [format %.2f $die_height]
initialize_floorplan -die_area "0 0 $width $die_height" -core_area "0 $core_margin $width $core_top" -site $site
source $tracks
suppress_message PPL 70

# MACROS
source $macro_script

# PINS
source $pin_script

# TAPS AND KEEP-OUTS
# Rows stop short of every macro, and the pieces left in the strips are too short for a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $pin_side_keepout -halo_width_y $pin_edge_keepout -row_min_width $row_min_width

# POWER GRID
source $power_script

# SCAN FLOPS
# The swap replaces instances, which would drop the constraints that name them, so the
# constraints are read afterwards.
source flow/scan_swap.tcl
global_connect
read_constraints

# CHECKS
source flow/checks.tcl
check_macros
check_supplies -floorplanning

# REPORT
set lines [list \
  "cell area with scan flops  [format %.0f $cell_area] um2" \
  "macro area                 [format %.0f $macro_area] um2" \
  "die                        $width x $die_height um" \
  "core                       $width x $height um" \
  "utilization                [format %.1f [expr {100 * $cell_area / ($width * $height - $macro_area)}]] %" \
  "spine beside page RAMs     [format %.2f $spine] um" \
  "spine beside row 3         [format %.2f $wide_spine] um" \
  "north band                 [format %.2f $north_band] um" \
  "channels, north to south   [join [lmap gap $channels {format %.2f $gap}] {, }] um" \
  "south band                 [format %.2f $south_band] um" \
  {*}$macro_report]
set report [open $::env(FLOW_OUT)/floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage 2_floorplan
