source flow/settings.tcl
source flow/common.tcl

read_corner_views
read_db $::env(FLOW_OUT)/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# Slew and load are repaired first on OpenROAD's extraction of the routed design at both corners,
# which reads the long nets as sign-off does; the router's own extraction read some of them light.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set routed_cells {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend routed_cells $inst
  }
}

# NPC SPACING AND LIMITS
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
set limit_margin 20                     ;# percent below the slew and load limits
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

# Only the new and resized cells move; the nets on their pins are routed again
foreach inst $routed_cells {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $before $id] && [dict get $before $id] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
detailed_route -output_drc $out/5_3_repair_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_time_limit $route_round_limit
puts "npc spacing and sign-off limits: [dict size $touched] nets routed again"

# SLEW AND LOAD ON THE ROUTED DESIGN
# Sign-off extracts with the kit's maximum rules, which put long wires (the SRAM read data, the reset
# trees) over the slew and load limits that the estimates had met. The repair extracts with the same
# rules, buffers or resizes those drivers, and routes the changed nets again. Hold is left alone: it
# is met at sign-off, and the flow's own reading of the shift paths is the more pessimistic.
set kit_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
repair_routed_timing -skip_hold -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
  -extract_args [list -ext_model_file $kit_rules] \
  -route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_round_limit]

# The repair's own routes may leave markers, which the same rounds as in routing mend
for {set round 1} {$round <= $route_rounds} {incr round} {
  set left [finish_route]
  puts "repair round $round: $left markers left"
  if {$left == 0} break
  detailed_route -output_drc $out/5_3_repair_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_time_limit $route_round_limit
}
extract_parasitics -for_timing -ext_model_file $kit_rules
report_check_types -max_slew -max_capacitance -violators
write_db $out/5_3_repair.odb
