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

# CLOCK LEAVES
# Sign-off holds every register clock pin to 150 ps at tt, which is about 240 ps at ss. The tree
# builder left leaves of the session table's entry registers at 157 ps at tt once routed, so every
# leaf driver whose registers pass clock_leaf_slew at ss on the placement's estimate, which routing
# adds to, goes up one size.
set larger {clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16 clkinv_2 clkinv_4 clkinv_4 clkinv_8
  clkinv_8 clkinv_16}
set leaf_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} continue
  with_output_to_variable text {report_slews -corner slow -digits 4 $pin}
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "no slew at the slow corner for [get_full_name $pin]: $text"
  }
  if {max($rise, $fall) <= $clock_leaf_slew} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict set leaf_drivers [get_full_name [get_cells -of_objects $driver]] [expr {max($rise, $fall)}]
}
set resized 0
dict for {name slew} $leaf_drivers {
  set master [string map {sky130_fd_sc_hd__ {}} [[[$block findInst $name] getMaster] getName]]
  if {![dict exists $larger $master]} {
    puts [format "clock leaves: %s (%s, %.3f ns at ss) has no larger size" $name $master $slew]
    continue
  }
  if {![replace_cell $name sky130_fd_sc_hd__[dict get $larger $master]]} {
    error "$name could not become [dict get $larger $master]"
  }
  incr resized
}
puts "clock leaves: $resized of [dict size $leaf_drivers] drivers over $clock_leaf_slew ns at ss one size up"
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# HOLD ROOM
# Kept once the tree is built and repaired, so that the tree grows from the placement as it would
# without the room
set rooms [hold_room_registers]
dict for {inst sites} $rooms {
  set_placement_padding -instances [get_cells [plain_name $inst]] -left $sites
}
detailed_placement
check_placement -verbose
reserve_hold_room $rooms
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
