source flow/eco.tcl

# REPAIR OF ONE MODE
set mode $::env(ECO_MODE)
set number [expr {$mode eq "func" ? 2 : 3}]
time_mode $mode
set before [mode_summary $mode]
puts [join $before \n]

# Slew and load first, then setup by sizing alone. The clock network is left as it is.
puts "clock network: [protect_clock_network 1] nets left to the clock tree"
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

# One pass at a time, each placed before the next is timed. In one call the repair went on adding
# buffers long after the ends had met: 611 for 64 ends of the 42% layout that missed the margin by
# at most 0.058 ns at ff, where passes of one took 15 to reach 0 (run r27).
set cells_before [llength [$block getInsts]]
set hold_rounds 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  if {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) >= $eco_hold_margin} break
  repair_timing -hold -hold_margin $eco_hold_margin -max_passes 1 -skip_cell_moves -skip_placing_again \
    -max_buffer_percent 5
  place_only [changed_cells]
  set hold_rounds $round
}
set hold_line [format "hold repair: %d buffers in %d rounds, worst hold %.3f ns at ss and %.3f ns at ff" \
  [expr {[llength [$block getInsts]] - $cells_before}] $hold_rounds [worst_slack -min -corner slow] \
  [worst_slack -min -corner fast]]
puts $hold_line

protect_clock_network 0
set after [mode_summary $mode]
puts [join $after \n]
set report [open $out/7_${number}_$mode.txt w]
puts $report [join [concat [list "before repair"] $before [list "after repair, changed nets estimated"] $after \
  [list $hold_line]] \n]
close $report
save_eco 7_${number}_$mode
