source flow/settings.tcl
source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

# VIEWS OF ONE CORNER
# Every corner is written in a session of its own. With several corners loaded, the fast model
# would take clock-to-output delays from the slow one.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $::env(HANDOFF_LIB)
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)

# PARASITICS
# The corner's SPEF comes from OpenROAD's extraction of the level's DEF, as sign-off extracts. The
# router's own extraction read long nets up to 13% lighter.
set spef $::env(HANDOFF_SPEF)
with_output_to_variable text {read_spef $spef}
if {[regexp {WARNING|ERROR} $text]} {
  puts $text
  error "[file tail $spef] does not read cleanly"
}

# CONSTRAINTS
# The mode's constraints as written after the tree, less the port drivers. The model would count
# a driving cell into every arc of its port, and the chip brings its own drivers.
set sdc [open $::env(HANDOFF_SDC)]
set lines [split [read $sdc] \n]
close $sdc
set kept [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
if {[llength $kept] == [llength $lines]} {
  error "$::env(HANDOFF_SDC) has no port drivers to take out"
}
set model_sdc $work/model_${mode}_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc
with_output_to_variable text {read_sdc $model_sdc}
if {[regexp {WARNING|ERROR} $text]} {
  puts $text
  error "$model_sdc does not read cleanly"
}

# TIMING MODEL
# The functional model keeps the plain name, and the shift model's library is named apart, so
# that a chip can load both
set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name $design $out/$model.lib

set report [open $work/timing_${mode}_$corner.txt w]
foreach check {max min} name {setup hold} {
  puts $report [format "%s %s %-5s worst slack %.3f ns, total %.3f ns" $mode $corner $name \
    [worst_slack -$check] [total_negative_slack -$check]]
}
close $report
