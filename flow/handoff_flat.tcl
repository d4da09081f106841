source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# FLAT DESIGN
# The hand-off's own physical netlist, parasitics and constraints of one corner, as a chip would
# time the block flat
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $::env(HANDOFF_LIB)
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $out/${design}_physical.v
link_design $design

set spef $out/${design}_$corner.spef
with_output_to_variable text {read_spef $spef}
if {[regexp {WARNING|ERROR} $text]} {
  puts $text
  error "[file tail $spef] does not read cleanly on the physical netlist"
}

# CONSTRAINTS
# The mode's file less the port drivers, as the models were written, and less the port delays.
# Each compared path gets its own delay of zero against the clock at the port, so that the figures
# do not depend on the register that the budgets refer to.
set sdc [open $out/${design}_$mode.sdc]
set lines [split [read $sdc] \n]
close $sdc
set input_clocks [dict create]
foreach line [lsearch -all -inline -glob $lines {set_input_delay *}] {
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock ports]} {
    error "input delay not understood: $line"
  }
  foreach port $ports {
    dict set input_clocks $port $clock
  }
}
set kept [lsearch -all -inline -not -regexp $lines {^set_(driving_cell|input_delay|output_delay) }]
set flat_sdc $::env(HANDOFF_WORK)/flat_${mode}_$corner.sdc
set sdc [open $flat_sdc w]
puts $sdc [join $kept \n]
close $sdc
with_output_to_variable text {read_sdc $flat_sdc}
if {[regexp {WARNING|ERROR} $text]} {
  puts $text
  error "$flat_sdc does not read cleanly"
}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# SCAN CHAINS
# Each scan input must reach exactly one register, at its scan data pin and on its chain's clock
set figures {}
dict for {clock chains} $scan_clocks {
  foreach chain $chains {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports "scan_in\[$chain\]"]
  }
}
dict for {clock chains} $scan_clocks {
  foreach chain $chains {
    set port "scan_in\[$chain\]"
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      fail "$port reaches [llength $paths] registers, not one"
      continue
    }
    set path [lindex $paths 0]
    set endpoint [get_property $path endpoint]
    set captured [get_name [get_property $path endpoint_clock]]
    if {[get_property $endpoint lib_pin_name] ne "SCD"} {
      fail "$port ends at [get_full_name $endpoint], not at a scan data pin"
    }
    if {$captured ne $clock} {
      fail "$port is captured by $captured, not by the chain's $clock"
    }
    lappend figures [list $port setup $clock [get_property $path slack]]
    set path [find_timing_paths -from [get_ports $port] -to $endpoint -path_delay min]
    lappend figures [list $port hold $clock [get_property $path slack]]
  }
}

# OTHER INPUTS
# Every other data input against the clock that the mode's constraints give it. An input that no
# register reads has no figure.
dict for {port clock} $input_clocks {
  if {[string match scan_in* $port]} continue
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
foreach port [lsort [dict keys $input_clocks]] {
  if {[string match scan_in* $port]} continue
  foreach kind {setup hold} check {max min} {
    set path [find_timing_paths -from [get_ports $port] -path_delay $check]
    if {$path eq ""} {
      lappend figures [list $port $kind none none]
    } else {
      lappend figures [list $port $kind [get_name [get_property $path endpoint_clock]] [get_property $path slack]]
    }
  }
}

# OUTPUTS
# Every output's latest and earliest arrival from its launching clock, clock tree included. An
# output that no register drives in this mode has no figure.
foreach port [lsort [lmap object [get_ports -filter "direction == output"] {get_full_name $object}]] {
  foreach kind {max min} {
    set path [find_timing_paths -to [get_ports $port] -unconstrained -path_delay $kind]
    if {$path eq ""} {
      lappend figures [list $port $kind none none]
      continue
    }
    set launch [get_property $path startpoint_clock]
    if {$launch eq ""} {
      fail "$port is reached from [get_full_name [get_property $path startpoint]], which no clock launches"
      continue
    }
    lappend figures [list $port $kind [get_name $launch] [get_property $path arrival]]
  }
}

# The chains' outputs must be launched on their own clocks
dict for {clock chains} $scan_clocks {
  foreach chain $chains {
    foreach figure $figures {
      lassign $figure port kind launch
      if {$port eq "scan_out\[$chain\]" && $launch ne "none" && $launch ne $clock} {
        fail "$port is launched by $launch, not by the chain's $clock"
      }
    }
  }
}

if {[llength $failures]} {
  error "[llength $failures] faults in the flat timing"
}
set report [open $::env(HANDOFF_FIGURES) w]
puts $report "# flat $mode $corner chains [lsort -integer [concat {*}[dict values $scan_clocks]]]"
foreach figure $figures {
  lassign $figure port kind clock value
  set value [expr {$value eq "none" ? "none" : [format %.4f $value]}]
  puts $report [format "%-20s %-5s %-8s %s" $port $kind $clock $value]
}
close $report
