source flow/eco.tcl
source $::env(ROUTER_HOOKS)

set_routing_layers -signal $signal_layers -clock $clock_layers

proc route_changed {report} {
  global route_rounds
  route_eco $report
  for {set round 1} {$round <= $route_rounds} {incr round} {
    set left [mend_markers]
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

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Worst setup at ss of each capture clock, and the five worst paths. Every endpoint is read, since
# the recovery checks of all clocks share one path group.
proc setup_lines {label} {
  set worst [dict create]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    if {![dict exists $worst $name]} {
      dict set worst $name [get_property $path slack]
    }
  }
  set lines {}
  foreach name [lsort [dict keys $worst]] {
    lappend lines [format "%-6s func setup at ss %-9s %7.3f ns" $label $name [dict get $worst $name]]
  }
  foreach path [lrange $paths 0 4] {
    lappend lines [format "%-6s func path %7.3f ns from %s to %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

set lines [setup_lines before]
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
set masters_before [cell_masters]
set sized 0

# SETUP BY SIZING
# repair_design does not look at slack, and the step's buffers once took the worst setup path at
# ss from 0.64 to 0.06 ns (run r15). Each round therefore sizes cells after the repair, and nothing
# else, until no endpoint is below the worst setup slack at ss that the step started from. At a
# 20% margin on this layout the buffers took a page RAM read path from 1.06 to 0.30 ns, and three
# sizing moves brought the worst setup slack at ss back to 0.92 ns. Slacks are compared to the
# picosecond, as the reports print them.
# Three rounds left 3 pins over on the ECO of run r17, a buffer 487 fF from its load among them
for {set round 1} {$round <= 6} {incr round} {
  set count [violators]
  set setup [worst_slack -max -corner slow]
  set behind [expr {round($setup * 1000) < round($setup_before * 1000)}]
  puts [format "eco limits round %d: %d pins over their limits at ss, setup %.3f ns" $round $count $setup]
  if {($count == 0 && !$behind) || $round == 6} break
  global_route -start_incremental -allow_congestion
  protect_clock_network 1
  set held [port_buffers]
  set_dont_touch $held
  if {$count} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  set masters [cell_masters]
  repair_timing -setup -sequence size -setup_margin $setup_before -skip_last_gasp
  unset_dont_touch $held
  dict for {name master} [cell_masters] {
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
      incr sized
    }
  }
  protect_clock_network 0
  place_only [changed_cells]
  global_route -end_incremental
  route_changed $out/7_6_limits_drc.rpt
  extract_corners 7_6_limits slow
}

# STEP RESULT
# Hold and the clock slew limit are read again at ff and tt, which the rounds do not extract
extract_corners 7_6_limits {fast typical}
set count [violators]
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set new_buffers 0
set new_diodes 0
set resized 0
dict for {name master} [cell_masters] {
  if {[dict exists $masters_before $name]} {
    if {[dict get $masters_before $name] ne $master} {
      incr resized
    }
  } elseif {[string match *diode* $master]} {
    incr new_diodes
  } else {
    incr new_buffers
  }
}
lappend lines {*}[setup_lines after]
lappend lines [format "setup at ss %.3f ns before the step, %.3f ns after" $setup_before $setup]
lappend lines [format "hold at ff %.3f ns before the step, %.3f ns after" $hold_before $hold]
lappend lines "$new_buffers buffers and $new_diodes diodes added, $resized cells resized, $sized sizing moves for setup"
lappend lines "$count pins over their limits at ss, ff and tt"
set report [open $out/7_6_limits.txt w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts "eco limits: $line"
}
if {$count} {
  error "eco limits: $count pins over their limits after $round rounds"
}
if {round($setup * 1000) < round($setup_before * 1000)} {
  error [format "eco limits: setup at ss %.3f ns, below %.3f ns before the step" $setup $setup_before]
}
if {$hold < 0} {
  error [format "eco limits: hold at ff %.3f ns" $hold]
}
puts "eco limits: [check_antennas -report_file $out/7_6_antennas.rpt] antenna violations"
save_eco 7_6_limits
