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

# PLACEMENT REGIONS
# Only registers keep their unit's name, so a cell joins a unit when every load of its outputs is
# in that unit, which takes in the logic ahead of the unit's registers.
proc unit_cells {units} {
  set owner [dict create]
  set work {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(u_\w+)[.]} [plain_name $inst] -> unit] && $unit in $units} {
      dict set owner [$inst getId] $unit
      lappend work $inst
    }
  }
  while {[llength $work]} {
    set next {}
    foreach inst $work {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set candidate [$driver getInst]
          if {[dict exists $owner [$candidate getId]] || [[$candidate getMaster] isBlock]} continue
          set units_seen {}
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} {
              lappend units_seen port
            }
            foreach load [[$output getNet] getITerms] {
              if {![$load isInputSignal]} continue
              set id [[$load getInst] getId]
              lappend units_seen [expr {[dict exists $owner $id] ? [dict get $owner $id] : "free"}]
            }
          }
          set units_seen [lsort -unique $units_seen]
          if {[llength $units_seen] == 1 && $units_seen ne "free" && $units_seen ne "port"} {
            dict set owner [$candidate getId] $units_seen
            lappend next $candidate
          }
        }
      }
    }
    set work $next
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $owner [$inst getId]]} {
      lappend cells $inst
    }
  }
  return $cells
}

foreach {name units macro edge} $placement_regions {
  set box [[find_macro $macro] getBBox]
  if {$edge eq "north"} {
    set bottom [$box yMin]
    set top [$core yMax]
  } else {
    set bottom [$core yMin]
    set top [$box yMax]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] $bottom [$core xMax] $top
  set group [odb::dbGroup_create $region $name]
  set members [unit_cells $units]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  puts [format "region %s: %d cells of %s, %.0f um2, from %.1f to %.1f um" $name [llength $members] $units \
    $area [microns $bottom] [microns $top]]
  # The region's gaps are no longer kept free
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked yMin] >= $bottom && [$blocked yMax] <= $top} {
      odb::dbBlockage_destroy $blockage
    }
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
