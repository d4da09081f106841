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

# CORNERS OF THE MIDDLE CHANNELS
# Wires turn out of the middle channels into the spine at the macros' inner corners, and the routes
# of the first 48% trials crowded there. Soft blockages of corner_keepout um along the channel
# beside each such corner keep the global placer's cells back from it.
if {$corner_keepout > 0} {
  set keepout [dbu $corner_keepout]
  foreach index $middle_gaps {
    lassign [lindex $gaps $index] bottom top
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMax] != $bottom && [$box yMin] != $top} continue
      if {[$box xMin] < [$core xMax] / 2} {
        set west [expr {[$box xMax] - $keepout}]
        set east [$box xMax]
      } else {
        set west [$box xMin]
        set east [expr {[$box xMin] + $keepout}]
      }
      set blockage [odb::dbBlockage_create $block $west $bottom $east $top]
      $blockage setSoft
    }
  }
}

# PLACEMENT REGIONS
# A region takes the registers whose names match its patterns, then every cell whose loads all lie
# in that region, found backwards from the registers, so the logic ahead of them goes along. Only
# registers keep their unit's name after flat synthesis. A register joins the first region that
# names it; cells that feed several regions, buffers and ports stay free.
proc claim_cells {regions} {
  set block [ord::get_db_block]
  set owner [dict create]
  set work {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    foreach {region patterns} $regions {
      set named 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set named 1
          break
        }
      }
      if {$named} {
        dict set owner [$inst getId] $region
        lappend work $inst
        break
      }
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
          set seen {}
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} {
              lappend seen port
            }
            foreach load [[$output getNet] getITerms] {
              if {![$load isInputSignal]} continue
              set id [[$load getInst] getId]
              lappend seen [expr {[dict exists $owner $id] ? [dict get $owner $id] : "free"}]
            }
          }
          set seen [lsort -unique $seen]
          if {[llength $seen] == 1 && $seen ni {free port}} {
            dict set owner [$candidate getId] $seen
            lappend next $candidate
          }
        }
      }
    }
    set work $next
  }
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $owner [$inst getId]]} {
      dict lappend members [dict get $owner [$inst getId]] $inst
    }
  }
  return $members
}

# Row edges from the plan's macro rows, numbered north to south
proc macro_row_box {row} {
  foreach {number west west_orient east east_orient} $::macro_rows {
    if {$number == $row} {
      return [[find_macro $west] getBBox]
    }
  }
  error "no macro row $row"
}

# A region's box: the spine north or south of the cut through a macro row, the part of the core
# between two such cuts, or a band between the outer macro row and the core edge.
proc region_box {kind args} {
  global core spine_west spine_east
  switch $kind {
    spine {
      lassign $args side row
      set box [macro_row_box $row]
      set cut [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$side eq "north"} {
        return [list $spine_west $cut $spine_east [$core yMax]]
      }
      return [list $spine_west [$core yMin] $spine_east $cut]
    }
    between {
      lassign $args north_row south_row
      set north [macro_row_box $north_row]
      set south [macro_row_box $south_row]
      return [list [$core xMin] [expr {([$south yMin] + [$south yMax]) / 2}] \
        [$core xMax] [expr {([$north yMin] + [$north yMax]) / 2}]]
    }
    middle {
      # A box of the given size in um in the spine beside row 3, its centre that many um north of the row's
      lassign $args width height north
      set box [macro_row_box 3]
      set x [expr {([$core xMin] + [$core xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 + [dbu $north]}]
      set half_width [expr {[dbu $width] / 2}]
      set half_height [expr {[dbu $height] / 2}]
      return [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] \
        [expr {$y + $half_height}]]
    }
    band {
      lassign $args side
      if {$side eq "north"} {
        return [list [$core xMin] [[macro_row_box 1] yMax] [$core xMax] [$core yMax]]
      }
      return [list [$core xMin] [$core yMin] [$core xMax] [[macro_row_box 5] yMin]]
    }
  }
  error "unknown region kind $kind"
}

# Row area inside a box, in um2
proc row_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    set width [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
    set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + [microns $width] * [microns $height]}]
    }
  }
  return $area
}

set claims {}
foreach {name kind box_args patterns} $placement_regions {
  lappend claims $name $patterns
}
set members [claim_cells $claims]
set region_boxes [dict create]
foreach {name kind box_args patterns} $placement_regions {
  set box [region_box $kind {*}$box_args]
  lassign $box x0 y0 x1 y1
  dict set region_boxes $name [list $kind $box_args $box]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  # Bands hold nothing else; the rest bound their own cells and leave room for buffers
  if {$kind eq "band"} {
    $region setRegionType EXCLUSIVE
  }
  set group [odb::dbGroup_create $region $name]
  set cells [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
  if {![llength $cells]} {
    error "region $name claims no cells of $patterns"
  }
  set area 0.0
  foreach inst $cells {
    $group addInst $inst
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  set rows [row_area $box]
  puts [format "region %s: %d cells, %.0f um2 in %.0f um2 of rows, density %.2f, x %.1f to %.1f, y %.1f to %.1f um" \
    $name [llength $cells] $area $rows [expr {$area / $rows}] [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
  if {$area > $region_density_limit * $rows} {
    error "region $name is fuller than $region_density_limit"
  }
  # The soft blockages inside the region no longer keep it free
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] >= $x0 && [$blocked xMax] <= $x1 && [$blocked yMin] >= $y0 && [$blocked yMax] <= $y1} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# HIGH-FANOUT NETS BY REGION
# The scan enable and the resets reach every register. Left to the placer's buffering, their trees
# crossed a bank's cut dozens of times (58 scan enable nets at the north cut of the first 48% trial).
# A net that reaches a spine region and the rest of the core gets one buffer of the region for the
# region's loads, at its cut, so that a tree is built on each side and the net crosses the cut once.
set member_region [dict create]
dict for {name cells} $members {
  foreach inst $cells {
    dict set member_region [$inst getId] $name
  }
}
set clock_pins {CLK clk0 clk1}
set split_count 0
set split_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads [dict create]
  set load_count 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in $clock_pins} {
      set clocked 1
      break
    }
    incr load_count
    set id [[$iterm getInst] getId]
    if {[dict exists $member_region $id]} {
      dict lappend loads [dict get $member_region $id] $iterm
    }
  }
  if {$clocked || $load_count < $split_fanout} continue
  dict for {name inside} $loads {
    lassign [dict get $region_boxes $name] kind box_args box
    if {$kind ne "spine" || [llength $inside] < $split_least || [llength $inside] == $load_count} continue
    lassign $box x0 y0 x1 y1
    set cut_y [expr {[lindex $box_args 0] eq "north" ? $y0 + [dbu $split_inset] : $y1 - [dbu $split_inset]}]
    set location [list [microns [expr {($x0 + $x1) / 2}]] [microns $cut_y]]
    set buffer [insert_buffer -buffer_cell $split_buffer -load_pins [lmap iterm $inside {sta::db_to_sta_pin $iterm}] \
      -location $location -buffer_name ${name}_split -net_name ${name}_split]
    [$block findGroup $name] addInst [sta::sta_to_db_inst $buffer]
    # Kept through the placer's own buffering, which starts by removing buffers
    set_dont_touch $buffer
    lappend split_buffers $buffer
    incr split_count
    puts [format "split %s: %d of %d loads in %s" [$net getName] [llength $inside] $load_count $name]
  }
}
puts "split $split_count nets at the region cuts"

# NETS SHARED BY UNITS
# A net whose loads lie in several of split_units gets one buffer for each such unit's loads, so that
# each unit's tree starts inside it and the net itself runs once between the units. Units are found
# as regions are, from their registers backwards, but steer nothing else.
if {[llength $split_units]} {
  set unit_claims {}
  foreach unit $split_units {
    lappend unit_claims $unit [list $unit.*]
  }
  set unit_of [dict create]
  dict for {unit cells} [claim_cells $unit_claims] {
    foreach inst $cells {
      dict set unit_of [$inst getId] $unit
    }
  }
  set core_centre [list [microns [expr {([$core xMin] + [$core xMax]) / 2}]] \
    [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
  set unit_split_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [dict create]
    set clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in $clock_pins} {
        set clocked 1
        break
      }
      set id [[$iterm getInst] getId]
      if {[dict exists $unit_of $id]} {
        dict lappend loads [dict get $unit_of $id] $iterm
      }
    }
    if {$clocked} continue
    set shared [dict filter $loads script {unit inside} {expr {[llength $inside] >= $split_unit_least}}]
    if {[dict size $shared] < 2} continue
    dict for {unit inside} $shared {
      set name [string map {. _} $unit]
      set buffer [insert_buffer -buffer_cell $split_buffer -load_pins [lmap iterm $inside {sta::db_to_sta_pin $iterm}] \
        -location $core_centre -buffer_name ${name}_split -net_name ${name}_split]
      set_dont_touch $buffer
      lappend split_buffers $buffer
      incr unit_split_count
    }
  }
  puts "split $unit_split_count loads of nets shared by [join $split_units {, }]"
}

# GLOBAL PLACEMENT
# Routability-driven placement swells cells where the routes crowd, at the macro corners by the spine
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -routability_driven -density $place_density

# The regions steer global placement only. The router closes a region to every other cell, so the
# clock tree, port and repair buffers of a region's registers would have to stand outside it.
# Dropping the regions leaves the cells where they are and opens the rows around them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
# Every port that switches gets a buffer; repair then builds the scan enable tree.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

set_max_fanout $max_fanout [current_design]
repair_design
foreach buffer $split_buffers {
  unset_dont_touch $buffer
}
global_connect

# CHECKS
source flow/checks.tcl
check_macros
check_supplies -floorplanning
check_constraints
check_crossings

save_stage 3_global_place
