source flow/settings.tcl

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
# Every corner must describe the same cell, pins and arcs as the others
define_corners {*}$corners
foreach corner $corners {
  with_output_to_variable text {read_liberty -corner $corner $out/${design}_$corner.lib}
  if {[regexp {ERROR} $text]} {
    puts $text
    fail "${design}_$corner.lib does not read back"
  }
}
set reference_arcs {}
foreach corner $corners {
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    error "${design}_$corner.lib holds no cell $design"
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
    fail "${design}_$corner.lib has [llength $model_pins] pins, the abstract [llength $lef_pins]"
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
    fail "${design}_$corner.lib has other arcs than ${design}_[lindex $corners 0].lib"
  }
  lappend lines "model $corner: [llength $model_pins] pins, [join [lmap {role count} $roles {format "%d %s" $count $role}] {, }]"
}

# Every functional output has a clock-to-output arc. Scan ports are timed in shift only.
set output_clocks [dict create]
foreach arc $reference_arcs {
  lassign $arc from to role
  if {$role eq "Reg Clk to Q"} {
    dict set output_clocks $to $from
  }
}
foreach pin $lef_pins {
  if {[dict get $directions $pin] eq "OUTPUT" && ![string match scan_* $pin] && ![dict exists $output_clocks $pin]} {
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

foreach clock [lsort -unique [dict values $output_clocks]] {
  create_clock -name $clock -period 10 [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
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

lappend lines "" [expr {[llength $failures] ? "FAIL [llength $failures] faults in the abstract and models" : "PASS abstract and models read back"}]
set report [open $work/check_views.txt w]
puts $report [join [concat $lines $failures] \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  error "[llength $failures] faults in the abstract and models"
}
