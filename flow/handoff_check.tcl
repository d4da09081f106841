source flow/settings.tcl

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set corners $::env(HANDOFF_CORNERS)
set failures {}
set lines {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# ABSTRACT
read_lef $tech_lef
read_lef $out/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fail "the abstract is of class [$master getType], not BLOCK"
}
set lef_pins {}
set directions [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  lappend lef_pins [$mterm getName]
  dict set directions [$mterm getName] [$mterm getIoType]
}
set lef_pins [lsort $lef_pins]
if {[lsort $supplies] ne {VDD VSS}} {
  fail "the abstract's supply pins are {$supplies}, not VDD and VSS"
}
lappend lines [format "abstract: %.2f x %.2f um, %d signal pins, supplies %s" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $lef_pins] [lsort $supplies]]

# The pin order table was written from the DEF, so the abstract must hold exactly its pins
set table [open $::env(HANDOFF_PINS)]
set table_pins {}
foreach row [lrange [split [string trim [read $table]] \n] 1 end] {
  lappend table_pins [lindex $row 2]
}
close $table
if {[lsort $table_pins] ne $lef_pins} {
  fail "the abstract's pins differ from the pin order table's ([llength $lef_pins] against [llength $table_pins])"
}

# TIMING MODELS
# Every corner of the mode must describe the same cell, pins and arcs as the others. The library
# names carry the mode, except the functional one's, so that a chip can load both modes.
set models [dict create]
foreach corner $corners {
  dict set models $corner [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
}
define_corners {*}$corners
foreach corner $corners {
  set model [dict get $models $corner]
  with_output_to_variable text {read_liberty -corner $corner $out/$model.lib}
  if {[regexp {ERROR} $text]} {
    puts $text
    fail "$model.lib does not read back"
  }
}
set reference_arcs {}
foreach corner $corners {
  set model [dict get $models $corner]
  set cell [get_lib_cells -quiet $model/$design]
  if {$cell eq ""} {
    error "$model.lib holds no library $model with a cell $design"
  }
  set model_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend model_pins [[$bits next] name]
      }
      $bits finish
    } else {
      lappend model_pins [$port name]
    }
  }
  $ports finish
  if {[lsort $model_pins] ne $lef_pins} {
    fail "$model.lib has [llength $model_pins] pins, the abstract [llength $lef_pins]"
  }
  set arcs {}
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
    lappend arcs [list $from [[$arc_set to] name] [$arc_set role]]
    dict incr roles [$arc_set role]
  }
  set arcs [lsort -unique $arcs]
  if {$reference_arcs eq ""} {
    set reference_arcs $arcs
  } elseif {$arcs ne $reference_arcs} {
    fail "$model.lib has other arcs than [dict get $models [lindex $corners 0]].lib"
  }
  lappend lines "model $model: [llength $model_pins] pins, [join [lmap {role count} $roles {format "%d %s" $count $role}] {, }]"
}

# Every output has a clock-to-output arc, but for the scan outputs in the functional mode, which
# hold them low
set output_clocks [dict create]
foreach arc $reference_arcs {
  lassign $arc from to role
  if {$role eq "Reg Clk to Q"} {
    dict set output_clocks $to $from
  }
}
foreach pin $lef_pins {
  if {[dict get $directions $pin] ne "OUTPUT" || [dict exists $output_clocks $pin]} continue
  if {$mode ne "func" || ![string match scan_out* $pin]} {
    fail "output $pin has no clock-to-output arc"
  }
}

# CHIP USE
# The block as a chip instantiates it: the abstract as the cell, one model for each corner.
# The arrival at each output, clock tree included, must fall from the slow corner to the fast.
set buses [dict create]
foreach pin $lef_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $pin {}
  }
}
set wrapper [open $work/handoff_top.v w]
puts $wrapper "module handoff_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set direction [string tolower [dict get $directions [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]]]
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $wrapper "  $direction $range$base;"
}
puts $wrapper "  $design u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/handoff_top.v
link_design handoff_top

# The wrapper takes the mode's clocks and output loads, and its derates of every cell and wire. The
# models' check arcs already hold the derates, but their clock-to-output arcs do not, so the chip
# derates the block's delay arcs as its own.
set sdc [open $out/${design}_$mode.sdc]
set kept [lsearch -all -inline -regexp [split [read $sdc] \n] \
  {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) |^set_timing_derate -(early|late) [0-9.]+$}]
close $sdc
if {[llength [lsearch -all $kept set_timing_derate*]] != 2} {
  error "${design}_$mode.sdc has no early and late derate of every cell and wire"
}
set wrapper_sdc $work/handoff_top_$mode.sdc
set sdc [open $wrapper_sdc w]
puts $sdc [join $kept \n]
close $sdc
with_output_to_variable text {read_sdc $wrapper_sdc}
if {[regexp {WARNING|ERROR} $text]} {
  puts $text
  error "$wrapper_sdc does not read cleanly on the wrapper"
}

dict for {pin clock} $output_clocks {
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $pin]
}
lappend lines "" [format "%-20s %s" "latest output (ns)" [join [lmap corner $corners {format "%14s" $corner}] ""]]
set worst [dict create]
dict for {pin clock} $output_clocks {
  set arrivals {}
  foreach corner $corners {
    set path [find_timing_paths -to [get_ports $pin] -corner $corner -path_delay max]
    if {$path eq ""} {
      fail "no path to $pin at $corner"
      continue
    }
    set arrival [get_property $path arrival]
    lappend arrivals $arrival
    if {![dict exists $worst $clock $corner] || $arrival > [dict get $worst $clock $corner]} {
      dict set worst $clock $corner $arrival
    }
  }
  foreach slower [lrange $arrivals 0 end-1] faster [lrange $arrivals 1 end] {
    if {$faster ne "" && $faster >= $slower} {
      fail "$pin arrives at [join $arrivals {, }] ns, not earlier at each faster corner"
      break
    }
  }
}
dict for {clock by_corner} $worst {
  lappend lines [format "%-20s %s" $clock [join [lmap corner $corners {format "%14.3f" [dict get $by_corner $corner]}] ""]]
}

# FIGURES OF THE FLAT COMPARISON
# The paths of each corner's flat figures, timed through the models with the same delay of zero at
# the ports. The comparison itself is a step of its own.
foreach corner $corners {
  set flat [open $work/paths_flat_${mode}_$corner.txt]
  set figures [lrange [split [string trim [read $flat]] \n] 1 end]
  close $flat
  set report [open $work/paths_model_${mode}_$corner.txt w]
  puts $report "# model $mode $corner"
  foreach figure $figures {
    lassign $figure port kind clock
    set value none
    set timed none
    if {$kind in {setup hold}} {
      # An input that the flat design does not time must have no check arc either
      if {$clock eq "none"} {
        foreach arc $reference_arcs {
          lassign $arc from to role
          if {$to eq $port && $role eq $kind} {
            set clock $from
          }
        }
      }
      if {$clock ne "none"} {
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
        set check [expr {$kind eq "setup" ? "max" : "min"}]
        set path [find_timing_paths -from [get_ports $port] -corner $corner -path_delay $check]
        if {$path ne ""} {
          set timed [get_name [get_property $path endpoint_clock]]
          set value [format %.4f [get_property $path slack]]
        }
      }
    } else {
      set path [find_timing_paths -to [get_ports $port] -corner $corner -unconstrained -path_delay $kind]
      if {$path ne ""} {
        set timed [get_name [get_property $path startpoint_clock]]
        set value [format %.4f [get_property $path arrival]]
      }
    }
    puts $report [format "%-20s %-5s %-8s %s" $port $kind $timed $value]
  }
  close $report
}

lappend lines "" [expr {[llength $failures] ? "FAIL [llength $failures] faults in the abstract and models" : "PASS abstract and models read back"}]
set report [open $work/check_views_$mode.txt w]
puts $report [join [concat $lines $failures] \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  error "[llength $failures] faults in the abstract and models"
}
