source flow/settings.tcl
source flow/common.tcl

read_views
read_db $::env(FLOW_OUT)/2_floorplan.odb
read_constraints
set block [ord::get_db_block]

# OUTER CHANNELS AND BANDS
# The macros block met1 to met4, so wires between rows pass only through the spine. Logic in the
# outer channels and bands would cross the narrow spine beside rows 1, 2, 4 and 5 to reach the rest,
# and the first global routes overflowed there. Soft blockages keep the global placer out of them
# beside the macros; legalization and repair may still put the SRAM pins' buffers there.
set core [$block getCoreArea]
set spine_west [$core xMin]
set spine_east [$core xMax]
set edges [list [$core yMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [$box yMin] [$box yMax]
  if {[string match {u_page_ram*} [plain_name $inst]]} {
    if {[$box xMin] < [$core xMax] / 2} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  }
}
# Gaps south to north: south band, channels 4 to 1, north band
set edges [lsort -integer -unique $edges]
set gaps [lmap {bottom top} $edges {list $bottom $top}]
foreach gap [lmap index $outer_gaps {lindex $gaps $index}] {
  lassign $gap bottom top
  foreach {west east} [list [$core xMin] $spine_west $spine_east [$core xMax]] {
    set blockage [odb::dbBlockage_create $block $west $bottom $east $top]
    $blockage setSoft
  }
}

# GLOBAL PLACEMENT
# Routability-driven placement swells cells where the routes crowd, at the macro corners by the spine
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -routability_driven -density $place_density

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
