source flow/settings.tcl
source flow/common.tcl

read_corner_views
read_db $::env(FLOW_OUT)/5_3_repair.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)

# FILL
# Plain fill only: decap cells placed after routing can break spacing to the wires
filler_placement $fill_cells
check_placement -verbose
global_connect

source flow/metal_holes.tcl
fill_metal_holes $::env(FLOW_OUT) 6_final

# CHECKS
detailed_route -check_only -output_drc $out/6_final_drc.rpt
check_antennas -report_file $out/6_final_antennas.rpt

# The database and DEF are written before extraction, which drops the router's patches
save_stage 6_final

# FINAL TIMING
# Both corners on the router's extraction with the kit's maximum rules, for a first look; the
# timing report by mode and corner reads sign-off's extraction
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set summary {}
foreach corner {slow fast} {
  lappend summary [format "%-5s worst setup slack %.3f ns, total %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  lappend summary [format "%-5s worst hold slack %.3f ns, total %.3f ns" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/6_final_hold_paths.txt
source flow/clock_report.tcl
clock_report $out/6_final_clocks.txt
set report [open $out/6_final_timing.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
