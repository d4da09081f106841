source flow/settings.tcl
source flow/common.tcl

# One mode at one corner, with the sign-off extraction of that corner and the mode's own
# constraints, case analysis included
set corner $::env(CORNER)
set mode $::env(MODE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(FLOW_OUT)/$::env(STAGE).odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# WORST SLACK PER CLOCK
set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach path_delay {max min} {
    set paths [find_timing_paths -path_delay $path_delay -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    dict set slacks $clock $path_delay $slack
  }
  lappend lines [format "%-6s %-5s %-9s setup %8s hold %8s" $mode $corner $clock \
    [dict get $slacks $clock max] [dict get $slacks $clock min]]
}
lappend lines [format "%-6s %-5s %-9s setup %8.3f hold %8.3f" $mode $corner all [worst_slack -max] [worst_slack -min]]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violators [regexp -all {VIOLATED} $limits]
lappend lines [format "%-6s %-5s %-9s limit violations %d" $mode $corner all $violators]
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $::env(REPORT).paths
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORT).paths

# CORE RESET AT THE STATE LINK
# rst_core_n clears the state link's synchronizer on clk_emu, whose output gates emu_st_ready
# between clk_emu edges. The timer follows clear arcs only when asked, so they are timed here for
# this one path, which the interface specification's window must cover.
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  set reset_paths [find_timing_paths -from [get_ports rst_core_n] -fall_to [get_ports emu_st_ready] -path_delay max]
  if {[llength $reset_paths] != 1} {
    error "no path from rst_core_n to the fall of emu_st_ready"
  }
  set reset_arrival [get_property [lindex [get_property [lindex $reset_paths 0] points] end] arrival]
  lappend lines [format "%-6s %-5s %-9s rst_core_n to emu_st_ready falling %.3f ns" $mode $corner all $reset_arrival]
  report_checks -from [get_ports rst_core_n] -fall_to [get_ports emu_st_ready] -digits 3 >> $::env(REPORT).paths
  set sta_preset_clear_arcs_enabled 0
}
puts $limits
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
puts $report $limits
close $report
puts [join $lines \n]
