source flow/settings.tcl
source flow/common.tcl

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
read_corner_views
read_db $::env(HANDOFF_DATABASE)

# CONSTRAINTS OF THE MODE
# The ports count from the mean clock arrival of the built tree, so the written file holds the
# reference pins that this layout gives
set ::clock_tree_built 1
with_output_to_variable text {read_sdc constraints/$mode.sdc}
if {[regexp {WARNING|ERROR} $text]} {
  puts $text
  error "constraints/$mode.sdc does not read cleanly"
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $out/${design}_$mode.sdc
