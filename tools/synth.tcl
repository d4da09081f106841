set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib [list $::env(SLOW_LIB) {*}$::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Tie cells one per constant output, so that scan stitching can lift each scan_out tie alone
set_tie_cells -per_port

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the equivalence checks and the
# sign-off comparison against the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are instantiated by hand; keep those whose enable is constant too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# BUILD
synthesize -stages $out/stages -removed $out/removed.tsv

# RESULTS
write_netlist $out/$::env(TOP).v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
