source flow/eco.tcl

# REPAIR OF ONE MODE
set mode $::env(ECO_MODE)
set number [expr {$mode eq "func" ? 2 : 3}]
time_mode $mode
set before [mode_summary $mode]
puts [join $before \n]

# Slew and load first, then setup by sizing alone. The clock network and the port buffers are
# left as they are in every repair of the step: a port buffer grown by one size takes about 0.15 ns
# from its input's hold at ff, and the hold repair made one buf_4 a buf_1 at 48% (run r30i).
puts "clock network: [protect_clock_network 1] nets left to the clock tree"
set held [port_buffers]
set_dont_touch $held
puts "port buffers: [llength $held] held"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -sequence size -setup_margin 0.05 -skip_last_gasp

# Hold takes plain buffers only: every other buffer is barred for this repair. The buffers
# go before the endpoints, where the locked placement gives them the nearest free sites.
set plain {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__*buf*] {
  set name [get_name $cell]
  if {![string match sky130_fd_sc_hd__buf_* $name]} {
    lappend plain $name
  }
}
set_dont_use [lsort -unique $plain]
set hold_buffer [lindex [get_lib_cells */sky130_fd_sc_hd__buf_1] 0]

# One pass at a time, each placed before the next is timed. In one call the repair went on adding
# buffers long after the ends had met: 611 for 64 ends of the 42% layout that missed the margin by
# at most 0.058 ns at ff, where passes of one took 15 to reach 0 (run r27).
set cells_before [llength [$block getInsts]]
set hold_rounds 0
set rooms_released 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  if {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) >= $eco_hold_margin} break
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  incr rooms_released [release_missing_rooms $eco_hold_margin]
  repair_timing -hold -hold_margin $eco_hold_margin -max_passes 1 -skip_cell_moves -skip_placing_again \
    -max_buffer_percent 5
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend added $inst
    }
  }

  # A round that adds nothing leaves ends that the repair gives up on (RSZ-0064): one scan chain's
  # first register stayed at -0.069 ns at ff for 17 rounds at 48%. Each such end gets a buf_1
  # before its pin.
  if {![llength $added]} {
    set ends [dict create]
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
          dict set ends [get_full_name $end] $end
        }
      }
    }
    dict for {name end} $ends {
      set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $end -buffer_name hold_end -net_name hold_end]
      lappend added [$block findInst [get_name $buffer]]
    }
    puts "hold repair: [llength $added] buffers put before ends that the repair left"
  }
  incr rooms_released [place_in_room $added]
  place_only [changed_cells]
  set hold_rounds $round
}
unset_dont_touch $held
set hold_line [format "hold repair: %d buffers in %d rounds, %d rooms released, %d kept, worst hold %.3f ns at ss and %.3f ns at ff" \
  [expr {[llength [$block getInsts]] - $cells_before}] $hold_rounds $rooms_released [rooms_kept] \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
puts $hold_line

protect_clock_network 0
set after [mode_summary $mode]
puts [join $after \n]
set cells_line [new_cell_report $out/7_${number}_${mode}_cells.txt]
puts $cells_line
set report [open $out/7_${number}_$mode.txt w]
puts $report [join [concat [list "before repair"] $before [list "after repair, changed nets estimated"] $after \
  [list $hold_line $cells_line]] \n]
close $report
save_eco 7_${number}_$mode
