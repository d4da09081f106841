source flow/settings.tcl

set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set failures {}

# NETLIST
# The physical netlist, since the antenna diodes stand in the extracted nets
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $out/${design}_physical.v
link_design $design

# Drivers of a net that reaches at least one load, by plain name. A driver without a net or
# without loads (unused SRAM ports, tie cells, antenna loads) has no wire to extract.
set loaded {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [string map {\\ {}} [$bterm getName]]
    } else {
      incr loads
    }
  }
  if {$loads} {
    foreach driver $drivers {
      dict set loaded $driver [$net getName]
    }
  }
}

# PARASITICS
# Each file must name only nets and pins of the netlist, and give a wire to every driver with loads
set lines {}
foreach corner $::env(HANDOFF_CORNERS) {
  set spef ${design}_$corner.spef
  with_output_to_variable text {read_spef $out/$spef}
  if {[regexp {WARNING|ERROR} $text]} {
    puts $text
    lappend failures "$spef names nets or pins that the netlist lacks"
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set counts [regexp -all -inline {Found ([0-9]+) (unannotated|partially unannotated) drivers} $annotation]
  if {[llength $counts] != 6} {
    puts $annotation
    error "the annotation report of $spef was not understood"
  }
  set partial [lindex $counts 4]
  set missing 0
  foreach line [split $annotation \n] {
    if {![string match { *} $line]} continue
    set driver [string map {\\ {}} [string trim $line]]
    if {[dict exists $loaded $driver]} {
      incr missing
      if {$missing <= 10} {
        puts "FAIL $spef: $driver drives [dict get $loaded $driver] with no parasitics"
      }
    }
  }
  if {$missing || $partial} {
    lappend failures "$spef leaves $missing drivers with loads unannotated and $partial in part"
  }
  lappend lines [format "%s: %d drivers with loads, all annotated; %d drivers unannotated, none with a load" \
    $spef [dict size $loaded] [lindex $counts 1]]
}

# CONSTRAINTS
# Each mode's file must name only ports, pins and cells of the netlist. Linking again clears
# the constraints of the mode before.
foreach mode $::env(HANDOFF_MODES) {
  set sdc ${design}_$mode.sdc
  link_design $design
  with_output_to_variable text {read_sdc $out/$sdc}
  if {[regexp {WARNING|ERROR} $text]} {
    puts $text
    lappend failures "$sdc does not read cleanly on the netlist"
    continue
  }
  lappend lines "$sdc: [llength [all_clocks]] clocks, read cleanly"
}

lappend lines [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "PASS every SPEF and SDC matches the physical netlist"}]
set report [open $work/check_netlist.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  error [join $failures \n]
}
