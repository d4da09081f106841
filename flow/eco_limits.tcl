source flow/eco.tcl

# SLEW AND LOAD ON THE ROUTED ECO
# Routing and the antenna repair's load gates leave a few drivers just over the slew limit at ss.
# The repair sizes or buffers them on the extraction with the raised rules, and only the nets it
# changes are routed again. A margin of 20% buffered long nets into a setup path (ss slack fell
# from 0.53 to 0.04 ns) and left more pins over the limit after routing than 10% did.
time_mode func
with_output_to_variable before {report_check_types -max_slew -max_capacitance -violators}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
place_only [changed_cells]
global_route -end_incremental
detailed_route -output_drc $out/7_6_limits_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_time_limit $route_round_limit
for {set round 1} {$round <= $route_rounds} {incr round} {
  set left [finish_route]
  puts "eco limits round $round: $left markers left"
  if {$left == 0 || $round == $route_rounds} break
  detailed_route -output_drc $out/7_6_limits_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_time_limit $route_round_limit
}
puts "eco limits: [regexp -all {VIOLATED} $before] pins over their limits before the repair"
puts "eco limits: [check_antennas -report_file $out/7_6_antennas.rpt] antenna violations"
save_eco 7_6_limits
