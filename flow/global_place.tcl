source flow/settings.tcl
source flow/common.tcl

read_views
read_db $::env(FLOW_OUT)/2_floorplan.odb
read_constraints
set block [ord::get_db_block]

# GLOBAL PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
# Every port that switches gets a buffer; repair then builds the scan enable tree.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
set_max_fanout $max_fanout [current_design]
repair_design
global_connect

# CHECKS
source flow/checks.tcl
check_macros
check_supplies -floorplanning
check_constraints
check_crossings

save_stage 3_global_place
