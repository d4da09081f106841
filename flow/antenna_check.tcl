# Run by OpenROAD on a routed DEF, with the antenna rules as sign-off reads them
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# NETS OVER THE RULES
# The router's own check allows a met4 side-area ratio of about 2,960 where this one allows 400,
# so the nets that this one finds go to the repair stage by name.
check_antennas -report_file $::env(REPORT)
set nets {}
set report [open $::env(REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set current $net
  }
  if {[string match *VIOLATED* $line] && [info exists current]} {
    dict set nets $current 1
  }
}
close $report
set list [open $::env(NETS) w]
puts $list [join [dict keys $nets] \n]
close $list
puts "antenna check: [dict size $nets] nets over the rules"
