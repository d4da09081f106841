source flow/eco.tcl
source $::env(ROUTER_HOOKS)

# INCREMENTAL ROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again; the rest stay.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion
set touched [dict create]
foreach inst [changed_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco route: [dict size $touched] nets routed again"
route_eco $out/7_4_route_drc.rpt
set left [mend_markers]
puts "eco route: $left markers left after the incremental route"
file copy -force $out/7_4_route_drc.rpt $out/7_4_incremental_drc.rpt

# FULL ROUTE
# At 42% the nets routed again crowd past the corners of the bitmap and link RAMs, where the frozen
# route has no spare tracks, and rounds on the nets near the markers did not close them (run r10).
# Every signal net then loses its wires and is routed again on a new global route. The clock
# network keeps its wires, so the trees' insertion and skew stay as frozen.
if {$left > 0} {
  with_output_to_variable text {read_sdc constraints/func.sdc}
  set clock_nets [dict create]
  foreach net [lindex [clock_network] 0] {
    dict set clock_nets [$net getName] 1
  }
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $out/7_4_congestion.rpt
  puts "eco route: $freed signal nets routed again in full"
  route_eco $out/7_4_route_drc.rpt
  for {set round 1} {$round <= $route_rounds} {incr round} {
    set left [mend_markers]
    puts "eco route round $round: $left markers left"
    if {$left == 0 || $round == $route_rounds} break
    route_eco $out/7_4_route_drc.rpt
  }
}

# ANTENNAS
# Long nets routed again can break the ratios anew. Each round repairs on the detailed routes
# and routes what the repair changed.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out/7_4_antennas.rpt]
  puts "eco antenna round $round: $violations violations"
  if {$violations == 0} break
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  place_only [changed_cells]
  route_eco $out/7_4_route_drc.rpt
}
save_eco 7_4_route
