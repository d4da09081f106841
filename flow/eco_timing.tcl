source flow/eco.tcl

# TIMING REPORT
# One mode of any database at ss and ff, with the raised rules
set mode $::env(ECO_MODE)
time_mode $mode
set lines [mode_summary $mode]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set violators [regexp -all -line {VIOLATED} $limits]
lappend lines [format "%-6s slew and load: %d pins over their limits" $mode $violators]
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $out/timing_$::env(ECO_LABEL)_${mode}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $out/timing_$::env(ECO_LABEL)_${mode}_hold.txt
puts [join $lines \n]
set report [open $out/timing_$::env(ECO_LABEL)_$mode.txt w]
puts $report [join $lines \n]
close $report

# Worst slack of each corner, one file each, in the summary form that the correlation with
# sign-off reads
foreach corner {slow fast} {
  set summary [open $out/timing_$::env(ECO_LABEL)_${mode}_$corner.txt w]
  puts $summary [format "%-6s %-5s %-9s setup %8.3f hold %8.3f" $mode $corner all \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  close $summary
}
