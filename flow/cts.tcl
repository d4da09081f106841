source flow/settings.tcl
source flow/common.tcl

read_corner_views
read_db $::env(FLOW_OUT)/4_place.odb
read_constraints
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# CLOCK TREES
# The kit update bans the drive-1 clock buffer, so the trees are built without it
set_placement_padding -masters $tie_cell -left 1 -right 1
source flow/clock_trunk.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr none -clk_nets $clock_tree_nets
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which only the built tree gives
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
source flow/clock_report.tcl
clock_report $out/cts_clocks.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/cts_hold_paths.txt
set summary [list \
  [format "worst setup slack %.3f ns" [worst_slack -max]] \
  [format "total negative setup slack %.3f ns" [total_negative_slack -max]] \
  [format "worst hold slack %.3f ns" [worst_slack -min]] \
  [format "total negative hold slack %.3f ns" [total_negative_slack -min]]]
set report [open $out/cts_timing.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

save_stage 5_cts
