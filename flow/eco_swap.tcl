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
puts [join $lines \n]
set report [open $out/7_1_swap.txt w]
puts $report [join $lines \n]
close $report
save_eco 7_1_swap
