source flow/eco.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

proc route_changed {report} {
  global route_rounds
  route_eco $report
  for {set round 1} {$round <= $route_rounds} {incr round} {
    set left [finish_route]
    puts "eco limits: $left markers left"
    if {$left == 0 || $round == $route_rounds} break
    route_eco $report
  }
}

# ANTENNA DIODES
# The full route can take SRAM write-data nets over sign-off's met4 ratio of 400, which the router's
# check allows (five page RAM inputs at ratios up to 451 in the first ECO sign-off). Each net that
# OpenROAD's check names gets a diode beside every SRAM input on it, in the channel that the pin faces.
set stream [open $::env(ECO_ANTENNA_NETS)]
set antenna_nets [string trim [read $stream]]
close $stream
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes {}
global_route -start_incremental -allow_congestion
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
global_route -end_incremental
puts "eco limits: [llength $diodes] diodes on [llength $antenna_nets] nets over sign-off's antenna rules"
if {[llength $diodes]} {
  route_changed $out/7_6_limits_drc.rpt
}

# SLEW AND LOAD ON THE ROUTED ECO
# The router's extraction reads long nets up to 13% light, and a buffer that the repair adds takes
# the nearest free site, which can be far from where the repair meant it. So each round reads the
# routed layout at ss through OpenROAD's extraction with the raised rules, as sign-off does, and
# repairs and routes again until no pin is over its limit. A margin of 20% instead of 10% buffered
# long nets into a setup path on an earlier layout (ss slack from 0.53 to 0.04 ns).
time_mode func
proc violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all -line {VIOLATED} $text]
}
# Three rounds left 3 pins over on the ECO of run r17, a buffer 487 fF from its load among them
for {set round 1} {$round <= 6} {incr round} {
  set count [violators]
  puts "eco limits round $round: $count pins over their limits at ss"
  if {$count == 0 || $round == 6} break
  global_route -start_incremental -allow_congestion
  protect_clock_network 1
  repair_design -slew_margin 10 -cap_margin 10
  protect_clock_network 0
  place_only [changed_cells]
  global_route -end_incremental
  route_changed $out/7_6_limits_drc.rpt
  extract_corners 7_6_limits slow
}
puts "eco limits: [check_antennas -report_file $out/7_6_antennas.rpt] antenna violations"
save_eco 7_6_limits
