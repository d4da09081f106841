source flow/settings.tcl
source flow/common.tcl
source $::env(ROUTER_HOOKS)

read_corner_views
read_db $::env(FLOW_OUT)/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)

# GLOBAL ROUTE
# Signals and clocks stay on met1 to met4; met5 carries only the supply straps
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_iterations 100 -congestion_report_file $out/5_1_congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS AND REPAIR ON GLOBAL ROUTES
repair_antennas $diode_cell -ratio_margin $antenna_margin
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
global_route -allow_congestion -verbose -congestion_iterations 100 -congestion_report_file $out/5_1_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/5_1_paths.txt
set summary [list \
  [format "worst setup slack %.3f ns" [worst_slack -max]] \
  [format "total negative setup slack %.3f ns" [total_negative_slack -max]] \
  [format "worst hold slack %.3f ns" [worst_slack -min]]]
puts [join $summary \n]
write_db $out/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $out/5_2_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_time_limit $route_time_limit

# The router leaves markers where wires crowd at the macro corners. Its mending pass clears most of
# them, and a further detailed route goes on from what is left.
for {set round 1} {$round <= $route_rounds} {incr round} {
  set left [mend_markers]
  puts "route round $round: $left markers left"
  if {$left == 0} break
  detailed_route -output_drc $out/5_2_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_time_limit $route_round_limit
}
write_db $out/5_2_route.odb
write_def $out/5_2_route.def
