source flow/settings.tcl
source flow/common.tcl
source $::env(ROUTER_HOOKS)

read_corner_views
read_db $::env(FLOW_OUT)/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# NPC SPACING
# The kit's and2_0 breaks npc.2 where a buf_1 abuts its left side (three places in the first routed
# design). Each becomes an and2_1 of the same size, and the nets on its pins are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion
set and2 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} continue
  $inst swapMaster $and2
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# ANTENNAS AS SIGN-OFF READS THEM
# The router's check allows a met4 side-area ratio of about 2,960 on the SRAM inputs where sign-off's
# allows 400 (two page RAM write-data nets in run r09). Each net that sign-off's check finds on the
# routed design gets a diode beside every SRAM input on it, in the channel that the pin faces.
set diode_master [[ord::get_db] findMaster $diode_cell]
set antenna_file [open $::env(ANTENNA_NETS)]
set antenna_nets [string trim [read $antenna_file]]
close $antenna_file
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
    set diode [odb::dbInst_create $block $diode_master antenna_diode_[llength $diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend diodes $diode
    dict set touched [$net getName] $net
  }
}
set locked {}
if {[llength $diodes]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
puts "antennas: [llength $diodes] diodes on [llength $antenna_nets] nets"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/5_3_repair_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_time_limit $route_round_limit
puts "npc spacing: [dict size $touched] nets of the swapped cells routed again"

# SLEW AND LOAD ON THE ROUTED DESIGN
# Sign-off extracts with the kit's maximum rules, which put long wires (the SRAM read data, the reset
# trees) over the slew and load limits that the estimates had met. The repair extracts with the same
# rules, buffers or resizes those drivers, and routes the changed nets again. The router's extraction
# reads long nets up to 13% lighter than sign-off's, so the margin is 30%. A first pass on sign-off's
# own extraction of the routed design found 144 nets and rerouted 364, which left markers at the
# bitmap and link RAM corners for the rounds below to chase (run r09). Hold is left alone: the tree
# and route stages repair it, and the timing report by mode reads it on sign-off's extraction.
set kit_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set limit_margin 30                     ;# percent below the slew and load limits
repair_routed_limits $limit_margin $kit_rules $route_round_limit {-bottom_routing_layer met1 -top_routing_layer met4}

# The repair's own routes may leave markers, which the same rounds as in routing mend
proc route_markers {} {
  global route_rounds route_round_limit out
  for {set round 1} {$round <= $route_rounds} {incr round} {
    set left [mend_markers]
    puts "repair round $round: $left markers left"
    if {$left == 0} break
    detailed_route -output_drc $out/5_3_repair_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
      -droute_time_limit $route_round_limit
  }
}
route_markers

# LIMITS ON SIGN-OFF'S EXTRACTION
# The repair read a 1,418 um net 8% lighter than OpenROAD's extraction does, and in a crowded
# layout it keeps less than its margin in hand, so one pin ended 1 ps over its slew limit at
# sign-off (run r36). Each round therefore reads the routed design through OpenROAD's extraction
# with the kit's maximum rules, as sign-off does, and gives the driver of each net with a pin over
# its limit the next drive strength of its cell. That cell is placed with every other cell held,
# and its nets are routed again. Buffers were tried first, but in the full rows they took sites
# away from where they were meant, and one pin over became 12 (run r37).
proc violating_pins {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc stronger_master {master} {
  global dont_use
  if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.+)_([0-9]+)$} $name -> other_family other_drive]} continue
      if {$other_family ne $family || $other_drive <= $drive} continue
      set used 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set used 1
        }
      }
      if {$used} continue
      if {$best eq "" || $other_drive < $best_drive} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

set over -1
for {set round 1} {$round <= 4} {incr round} {
  write_def $out/5_3_repair_extract.def
  exec env DEF=$out/5_3_repair_extract.def RULES=$kit_rules SPEF=$out/5_3_repair_slow.spef \
    {*}$::env(EXTRACT_RUN) >@ stdout 2>@ stderr
  file delete $out/5_3_repair_extract.def
  read_spef $out/5_3_repair_slow.spef
  set pins [violating_pins]
  set over [llength $pins]
  puts "limits round $round: $over pins over their limits on sign-off's extraction"
  if {$over == 0} break

  global_route -start_incremental -allow_congestion
  set sized {}
  set nets [dict create]
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || $driver in $sized} continue
    set stronger [stronger_master [$driver getMaster]]
    if {$stronger eq ""} continue
    puts "limits round $round: $name, [$driver getName] from [[$driver getMaster] getName] to [$stronger getName]"
    $driver swapMaster $stronger
    lappend sized $driver
    foreach driver_iterm [$driver getITerms] {
      set net [$driver_iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {![llength $sized]} {
    global_route -end_incremental
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $sized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/5_3_repair_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_time_limit $route_round_limit
  route_markers
}
file delete $out/5_3_repair_slow.spef
if {$over != 0} {
  error "limits on sign-off's extraction: $over pins over their limits after the last round"
}
extract_parasitics -for_timing -ext_model_file $kit_rules
report_check_types -max_slew -max_capacitance -violators
write_db $out/5_3_repair.odb
