source flow/eco.tcl
source $::env(ROUTER_HOOKS)

# MARKERS LEFT BY THE ROUTE
# The markers that the route's rounds leave sit where rerouted nets crowd past the corner of the
# bitmap RAM. Routing only the nets named in them again moved the markers without removing them,
# so each round frees every net with wire in a window around the markers, wider each round.
set_routing_layers -signal $signal_layers -clock $clock_layers
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

proc nets_near {windows} {
  global block shape shapes
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          dict set found [$net getName] $net
          break
        }
      }
    }
  }
  return $found
}

foreach round {1 2 3} reach {3 6 10} {
  detailed_route -check_only -output_drc $out/7_5_clean_drc.rpt
  set stream [open $out/7_5_clean_drc.rpt]
  set report [read $stream]
  close $stream
  set windows {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lappend windows [list [dbu [expr {$x0 - $reach}]] [dbu [expr {$y0 - $reach}]] \
      [dbu [expr {$x1 + $reach}]] [dbu [expr {$y1 + $reach}]]]
  }
  puts "eco clean round $round: [llength $windows] markers"
  if {![llength $windows]} break

  global_route -start_incremental -allow_congestion
  set freed [nets_near $windows]
  foreach net [dict values $freed] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "eco clean round $round: [dict size $freed] nets within $reach um routed again"
  route_eco $out/7_5_clean_drc.rpt
  puts "eco clean round $round: [mend_markers] markers left"
}

# The nets routed again are checked against the antenna rules once more
set violations [check_antennas -report_file $out/7_5_antennas.rpt]
puts "eco clean: $violations antenna violations"
if {$violations} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  place_only [changed_cells]
  route_eco $out/7_5_clean_drc.rpt
}
save_eco 7_5_clean
