source flow/eco.tcl

# REPAIR OF ONE MODE
set mode $::env(ECO_MODE)
set number [expr {$mode eq "func" ? 2 : 3}]
time_mode $mode
set before [mode_summary $mode]
puts [join $before \n]

# CLOCK LEAVES
# At 12% more wire capacitance, leaf nets of 16 session-table registers reach 152 ps at tt, over the
# 150 ps clock slew limit (run r11). Before the hold repair, which must see the clock as it will be
# signed off, every clock driver whose register pins pass 140 ps at tt goes up one size.
if {$mode eq "func"} {
  set larger {clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16 clkinv_2 clkinv_4 clkinv_4 clkinv_8
    clkinv_8 clkinv_16 buf_2 buf_4 buf_4 buf_8 buf_8 buf_16}
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    with_output_to_variable text {report_slews -corner typical -digits 4 $pin}
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "no slew at typical for [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) <= 0.140} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [expr {max($rise, $fall)}]
  }
  set resized {}
  dict for {name slew} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    if {![dict exists $larger $master]} {
      puts "clock leaves: $name ($master, [format %.3f $slew] ns at tt) has no larger size"
      continue
    }
    if {![replace_cell $name sky130_fd_sc_hd__[dict get $larger $master]]} {
      error "$name could not become [dict get $larger $master]"
    }
    lappend resized $inst
    puts [format "clock leaves: %s %s to %s, %.3f ns at tt" $name $master [dict get $larger $master] $slew]
  }
  place_only $resized
  lappend before "clock leaves: [llength $resized] drivers one size up"
}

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
