# State FIFO entry 1 of the emulator link, timed at ss on sign-off's extraction with the functional
# constraints, so the emulator inputs arrive at the end of their 10 ns budget.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(GATE_MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(GATE_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ack_proxy
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# WORST PATHS INTO THE ENTRY
set entry {u_emu_link.u_state_fifo.g_entry[1]}
set targets [dict create \
  data [get_pins "$entry.entry_data*/D"] \
  gate [get_pins "$entry.u_gate.u_cell/GATE"]]
set failed 0
set lines {}
dict for {name pins} $targets {
  if {![llength $pins]} {
    error "no $name pins of $entry in $::env(NETLIST)"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $check path to the $name pins of $entry"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    lappend lines [format "%-5s %-5s arrival %7.3f required %7.3f slack %7.3f ns  %s -> %s" \
      $name $check $arrival $required $slack $start $end]
    if {$slack < 0} {
      set failed 1
    }
  }
}

report_checks -path_delay max -to [dict get $targets data] -digits 3 -fields {slew capacitance input_pins} > $::env(REPORT).paths
report_checks -path_delay max -to [dict get $targets gate] -digits 3 -fields {slew capacitance input_pins} >> $::env(REPORT).paths
report_checks -path_delay min -to [dict get $targets data] -digits 3 >> $::env(REPORT).paths
lappend lines [expr {$failed ? "RESULT fail: a path into $entry misses its capture edge" : "RESULT pass: every path into $entry meets its capture edge"}]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
