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
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -max_buffer_percent 5

place_only [changed_cells]
protect_clock_network 0
set after [mode_summary $mode]
puts [join $after \n]
set report [open $out/7_${number}_$mode.txt w]
puts $report [join [concat [list "before repair"] $before [list "after repair, changed nets estimated"] $after] \n]
close $report
save_eco 7_${number}_$mode
