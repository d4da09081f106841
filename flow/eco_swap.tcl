source flow/eco.tcl

# FROZEN CELL LIST
set stream [open $frozen_cells w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[physical $master] || [[$inst getMaster] isBlock]} continue
  puts $stream [join [list [$inst getName] $master {*}[$inst getOrigin]] \t]
}
close $stream

# Fill comes back after routing; its sites are the room for the ECO's cells
remove_fillers

# BANNED CELLS
# scripts/kit_banned.txt gives each pattern its replacement. Delay cells and clkbuf_1 take a
# cell with the same pins in place. A mux4 becomes two mux2 on S0 and a third on S1.
set rules {}
foreach row [read_list $::env(ECO_BANNED_RULES)] {
  lappend rules [lindex $row 0] [lindex $row 2]
}
set replaced [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  set replacement ""
  foreach {pattern cell} $rules {
    if {[string match $pattern $master]} {
      set replacement $cell
      break
    }
  }
  if {$replacement eq ""} {
    error "[plain_name $inst] ($master) is banned and has no replacement"
  }
  dict incr replaced "$master -> $replacement"
  if {![string match *mux4* $master]} {
    if {![replace_cell [$inst getName] $replacement]} {
      error "[plain_name $inst] could not become $replacement"
    }
    lappend new_cells $inst
    continue
  }

  set mux2 [[ord::get_db] findMaster $replacement]
  set name [$inst getName]
  lassign [$inst getOrigin] x y
  set pins {}
  foreach pin {A0 A1 A2 A3 S0 S1 X} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  foreach {suffix a0 a1 select output} [list \
    low [dict get $pins A0] [dict get $pins A1] [dict get $pins S0] $low \
    high [dict get $pins A2] [dict get $pins A3] [dict get $pins S0] $high \
    out $low $high [dict get $pins S1] [dict get $pins X]] {
    set gate [odb::dbInst_create $block $mux2 ${name}_$suffix]
    foreach pin {A0 A1 S X} net [list $a0 $a1 $select $output] {
      [$gate findITerm $pin] connect $net
    }
    $gate setOrigin $x $y
    $gate setPlacementStatus PLACED
    lappend new_cells $gate
  }
}
global_connect
place_only $new_cells

set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
if {$left} {
  error "$left banned instances are left"
}
set lines {}
dict for {change count} $replaced {
  lappend lines [format "%6d %s" $count [string map {sky130_fd_sc_hd__ {}} $change]]
}

# CLOCK LEAVES
# At 12% more wire capacitance, leaf nets of 16 session-table registers reach 152 ps at tt, over the
# 150 ps clock slew limit (run r11). Before the hold repair, which must see the clock as it will be
# signed off, every clock driver whose register pins pass 140 ps at tt goes up one size.
time_mode func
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
lappend lines "clock leaves: [llength $resized] drivers one size up"
puts [join $lines \n]
set report [open $out/7_1_swap.txt w]
puts $report [join $lines \n]
close $report
save_eco 7_1_swap
