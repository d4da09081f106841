source flow/settings.tcl
source flow/common.tcl

set out $::env(HANDOFF_OUT)
read_views
read_db $::env(HANDOFF_DATABASE)

# NETLISTS
# The logical netlist leaves out every cell without a function: fill, taps, decaps and antenna
# diodes. The physical one keeps them all, with their supply pins, for the chip's LVS.
set physical_patterns [list sky130_fd_sc_hd__fill_* $tap_cell sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*]
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_patterns {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
}
if {$diode_cell ni $physical_masters || $tap_cell ni $physical_masters} {
  error "the physical cell list lacks the tap or diode cell: $physical_masters"
}
write_verilog -remove_cells $physical_masters $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# ABSTRACT
# Every layer in use is blocked over the whole block, since signals use met1 to met4 and the
# supply straps met4 and met5 everywhere
write_abstract_lef -bloat_occupied_layers $out/$design.lef
