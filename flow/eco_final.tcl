source flow/eco.tcl

# FILL AND OUTPUTS
filler_placement $fill_cells
check_placement -verbose
global_connect

source flow/metal_holes.tcl
fill_metal_holes $out 7_eco

detailed_route -check_only -output_drc $out/7_eco_drc.rpt
check_antennas -report_file $out/7_eco_antennas.rpt
puts [new_cell_report $out/7_eco_cells.txt]
write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog -remove_cells $tap_cell $out/7_eco.v
write_verilog -remove_cells [concat $fill_cells $tap_cell sky130_fd_sc_hd__decap_* $diode_cell] $out/7_eco_logic.v
