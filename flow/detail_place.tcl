source flow/settings.tcl
source flow/common.tcl

read_views
read_db $::env(FLOW_OUT)/3_global_place.odb
read_constraints

# DETAILED PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# PLACED TIMING
# Slow corner, placement parasitics, scan flops, clock gates, derates and uncertainty; ideal clocks
estimate_parasitics -placement
set out $::env(FLOW_OUT)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/place_hold_paths.txt

set lines {}
foreach clock {clk_core clk_emu clk_apb} {
  lappend lines "$clock, worst setup paths (slack ns, start, end)"
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 10 -sort_by_slack] {
    lappend lines [format "  %8.3f  %s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary [list \
  [format "worst setup slack %.3f ns" [worst_slack -max]] \
  [format "total negative setup slack %.3f ns" [total_negative_slack -max]] \
  [format "worst hold slack %.3f ns" [worst_slack -min]] \
  [format "cells %d without taps, area %.0f um2" $cells $cell_area]]
set report [open $out/place_timing.txt w]
puts $report [join [concat $summary $lines] \n]
close $report
puts [join [concat $summary $lines] \n]

save_stage 4_place
