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

# ANTENNA DIODES
# The full route can take SRAM write-data nets over sign-off's met4 ratio of 400, which the router's
# check allows (five page RAM inputs at ratios up to 451 in the first ECO sign-off). Each net that
# OpenROAD's check names gets a diode beside every SRAM input on it, in the channel that the pin faces.
set stream [open $::env(ECO_ANTENNA_NETS)]
set antenna_nets [string trim [read $stream]]
close $stream
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes {}
foreach name $antenna_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna net $name is not in the design"
  }
  foreach iterm [$net getITerms] {
    set macro [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$macro getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    set outline [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] <= [$outline yMin]} {
      set y [expr {[$outline yMin] - [dbu [expr {3 * $row_height}]]}]
    } else {
      set y [expr {[$outline yMax] + [dbu [expr {2 * $row_height}]]}]
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_[llength $diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend diodes $diode
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $diodes]} {
  place_only $diodes
  global_connect
}
puts "eco limits: [llength $diodes] diodes on [llength $antenna_nets] nets over sign-off's antenna rules"

protect_clock_network 1
repair_design -slew_margin 10 -cap_margin 10
protect_clock_network 0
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
