# CLOCK TRUNKS
# A trunked clock gets its whole tree here: a trunk down the spine, the same number of levels to
# every register, gated or not, and pad buffers where a subtree runs early. The tree builder spent
# 11 to 15 levels on clk_core, and as many again below a trunk of our own, so it is left the
# other clocks.

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc is_clock_gate {inst} {
  string match *lclkp* [[$inst getMaster] getName]
}

# Nets driven by clock gates below a net, gates behind gates included
proc gated_nets_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        set gated [[output_of $inst] getNet]
        lappend found $gated
        lappend nets $gated
      }
    }
  }
  return $found
}

proc point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}

proc centroid {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap item $points {lindex $item 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap item $points {lindex $item 1}]] / $count}]
}

# Halves a set of points across its longer side until each part has few enough and spans little enough
proc clusters {points count span} {
  set xs [lmap item $points {lindex $item 0}]
  set ys [lmap item $points {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || [llength $points] <= $count && max($width, $height) <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 $half-1] $count $span] [clusters [lrange $sorted $half end] $count $span]
}

# Nearest point outside every macro and inside the core
proc free_point {x y} {
  global macro_boxes trunk_clearance core_box
  foreach box $macro_boxes {
    lassign [lmap value $box sign {-1 -1 1 1} {expr {$value + $sign * $trunk_clearance}}] west south east north
    if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} continue
    set moves [lsort -real -index 0 [list [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y] \
      [list [expr {$y - $south}] $x $south] [list [expr {$north - $y}] $x $north]]]
    lassign [lindex $moves 0] - x y
  }
  lassign $core_box west south east north
  list [clamp $x $west $east] [clamp $y $south $north]
}

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

# One buffer at the centroid of each cluster, driving its pins; returns the points of their inputs
proc drive_clusters {parts cell name} {
  set inputs {}
  foreach part $parts {
    set pins [lmap item $part {sta::db_to_sta_pin [lindex $item 2]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [free_point {*}[centroid $part]] \
      -buffer_name $name -net_name $name]
    set inst [sta::sta_to_db_inst $buffer]
    [[output_of $inst] getNet] setSigType CLOCK
    lappend inputs [point [$inst findITerm A]]
  }
  return $inputs
}

# Free span between the macros that flank x anywhere from low to high
proc spine_span {x low high} {
  global macro_boxes trunk_clearance core_box
  lassign $core_box west - east
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$top < $low || $bottom > $high} continue
    if {$right <= $x} {
      set west [expr {max($west, $right + $trunk_clearance)}]
    } elseif {$left >= $x} {
      set east [expr {min($east, $left - $trunk_clearance)}]
    } else {
      error "a macro covers x = [format %.1f $x] um between y = [format %.1f $low] and [format %.1f $high] um"
    }
  }
  list $west $east
}

proc is_tree_cell {inst} {
  regexp {__(clkbuf_|sdlclkp)} [[$inst getMaster] getName]
}

# Latest arrival at ss below each cell of the tree, kept in latest_below. An early register counts
# as late as it would be at the mean, so that balancing leaves it its offset.
proc latest_arrival {inst} {
  global latest_below early_names early_offset
  set latest 0.0
  foreach iterm [clock_loads [[output_of $inst] getNet]] {
    set load [$iterm getInst]
    if {[is_tree_cell $load]} {
      set arrival [latest_arrival $load]
    } else {
      set arrival [clock_arrival [sta::db_to_sta_pin $iterm] slow]
      if {$arrival eq ""} {
        error "no clock arrival at [[$iterm getInst] getName]"
      }
      if {[dict exists $early_names [$load getName]]} {
        set arrival [expr {$arrival + $early_offset}]
      }
    }
    set latest [expr {max($latest, $arrival)}]
  }
  dict set latest_below $inst $latest
  return $latest
}

# Pad buffers ahead of every subtree that runs ahead of the target by more than the limit,
# as high in the tree as they serve; returns how many went in
proc pad_subtrees {net target ahead name} {
  global latest_below skew_limit pad_delay pad_buffer
  set count 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} continue
    set early [expr {$target - [dict get $latest_below $inst] - $ahead}]
    set pads [expr {$early > $skew_limit ? int($early / $pad_delay) : 0}]
    set location [free_point {*}[lrange [point $iterm] 0 1]]
    set pin $iterm
    for {set pad 0} {$pad < $pads} {incr pad} {
      set buffer [insert_buffer -buffer_cell $pad_buffer -load_pins [list [sta::db_to_sta_pin $pin]] \
        -location $location -buffer_name $name -net_name $name]
      set pin [[sta::sta_to_db_inst $buffer] findITerm A]
    }
    incr count $pads
    incr count [pad_subtrees [[output_of $inst] getNet] $target [expr {$ahead + $pads * $pad_delay}] $name]
  }
  return $count
}

source flow/clock_report.tcl

# FLOORPLAN
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  }
}
set gate_master [[ord::get_db] findMaster $clock_gate_cell]

# Registers fed by ports alone and driving no output port, clocked early by early_offset
set early_names [dict create]
foreach pattern $early_registers {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set early_names [$inst getName] 1
    }
  }
}

# WIDE WIRES
# The trunk and the branches that span a millimetre or more take twice the width and spacing,
# which halves their resistance and cuts the coupling to their neighbours
if {$wide_rule ne ""} {
  create_ndr -name $wide_rule -width {met2:met4 *2} -spacing {met2:met4 *2}
}

set clock_tree_nets {}
foreach clock $trunk_clocks {
  set wide_nets {}
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set gated_nets [gated_nets_below $net]
  lassign $leaf_level leaf_cell leaf_count leaf_span
  lassign $group_level group_cell group_count group_span
  lassign $tap_level tap_cell tap_count tap_span

  # GATED REGISTERS
  # Every gate gets the drive-4 cell and one large buffer beside it, which feeds the leaves.
  set sinks {}
  foreach gated $gated_nets {
    set gate [driver_of $gated]
    $gate swapMaster $gate_master
    set loads [lmap iterm [clock_loads $gated] {point $iterm}]
    lappend sinks {*}[lmap item $loads {if {[is_clock_gate [[lindex $item 2] getInst]]} continue; set item}]
    drive_clusters [clusters $loads $leaf_count $leaf_span] $leaf_cell ${clock}_leaf
    insert_buffer -net [sta::db_net_to_sta $gated] -buffer_cell $gate_buffer \
      -location [free_point {*}[lrange [point [$gate findITerm CLK]] 0 1]] -buffer_name ${clock}_gated -net_name ${clock}_gated
  }

  # FREE REGISTERS AND MACROS
  # Leaves in groups behind a pad buffer, which stands in for a gate so that every register sees
  # the same levels
  set gates {}
  set free {}
  set early {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend gates [point $iterm]
    } elseif {[dict exists $early_names [$inst getName]]} {
      lappend early [point $iterm]
    } else {
      lappend free [point $iterm]
    }
  }
  lappend sinks {*}$free {*}$early
  set leaves [drive_clusters [clusters $free $leaf_count $leaf_span] $leaf_cell ${clock}_leaf]
  set groups [drive_clusters [clusters $leaves $group_count $group_span] $group_cell ${clock}_group]
  set pads [drive_clusters [lmap group $groups {list $group}] $pad_buffer ${clock}_pad]

  # EARLY REGISTERS
  # Leaves and a group of their own, which join the tree early_level levels above the taps, so that
  # balancing can leave them early_offset before the rest at ss. Their offset is made of cells, and
  # comes out at ff at about a third of that at ss.
  set early_groups {}
  if {[llength $early]} {
    set early_leaves [drive_clusters [clusters $early $leaf_count $leaf_span] $leaf_cell ${clock}_early_leaf]
    set early_groups [drive_clusters [clusters $early_leaves $group_count $group_span] $group_cell ${clock}_early_group]
  }

  # TAPS AND BRANCHES
  set inputs [drive_clusters [clusters [concat $gates $pads] $tap_count $tap_span] $tap_cell ${clock}_tap]
  set span $tap_span
  set levels 1
  while {[llength $inputs] > $branch_fanout} {
    if {$levels == $early_level} {
      lappend inputs {*}$early_groups
    }
    set span [expr {2 * $span}]
    set inputs [drive_clusters [clusters $inputs $branch_fanout $span] $trunk_buffer ${clock}_branch]
    if {$span >= $wide_span} {
      lappend wide_nets {*}[lmap item $inputs {[output_of [[lindex $item 2] getInst]] getNet}]
    }
    incr levels
  }
  if {[llength $early_groups] && $levels <= $early_level} {
    error "$clock has $levels levels of taps and branches, none at early_level $early_level"
  }

  # TRUNK
  # Down the spine from the pin to the height of the registers' centroid, then across to it. Each
  # buffer goes in after the last one and takes over all of its loads.
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lassign [centroid $sinks] end_x end_y
  lassign $core_box - south - north
  set start_y [clamp $pin_y [expr {$south + $trunk_clearance}] [expr {$north - $trunk_clearance}]]
  lassign [spine_span $pin_x [expr {min($start_y, $end_y)}] [expr {max($start_y, $end_y)}]] spine_west spine_east
  set trunk_x [clamp $pin_x $spine_west $spine_east]
  set end_x [clamp $end_x {*}[spine_span $trunk_x $end_y $end_y]]
  set down [expr {abs($start_y - $end_y)}]
  set length [expr {$down + abs($end_x - $trunk_x)}]
  set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
  set trunk_net $net
  for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $down} {
      set location [list $trunk_x [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]]
    } else {
      set location [list [expr {$trunk_x + ($end_x > $trunk_x ? 1 : -1) * ($along - $down)}] $end_y]
    }
    set buffer [insert_buffer -net [sta::db_net_to_sta $trunk_net] -buffer_cell $trunk_buffer -location $location \
      -buffer_name ${clock}_trunk -net_name ${clock}_trunk]
    set trunk_net [[output_of [sta::sta_to_db_inst $buffer]] getNet]
    $trunk_net setSigType CLOCK
    lappend wide_nets $trunk_net
  }
  if {$wide_rule ne ""} {
    foreach wide $wide_nets {
      assign_ndr -ndr $wide_rule -net [$wide getName]
    }
    puts "$clock: [llength $wide_nets] trunk and branch nets on the rule $wide_rule"
  }

  # BALANCE
  # Subtrees near the trunk's end or with few levels of wire run early, so they get pad buffers.
  # The target stays the latest register before any pad, and each round pads only what the last
  # one left early, since a pad behind a slow edge takes up to twice its estimate.
  set_propagated_clock [get_clocks $clock]
  set trunk_end [driver_of $trunk_net]
  estimate_parasitics -placement
  set latest_below [dict create]
  set target [latest_arrival $trunk_end]
  set balance_pads 0
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    if {$balance_retarget} {
      set target [dict get $latest_below $trunk_end]
    }
    set added [pad_subtrees $trunk_net $target 0.0 ${clock}_balance]
    incr balance_pads $added
    estimate_parasitics -placement
    set latest_below [dict create]
    latest_arrival $trunk_end
    puts [format "%s: balance round %d, %d pads, latest %.3f ns against %.3f" $clock $round $added \
      [dict get $latest_below $trunk_end] $target]
    if {$added == 0} break
  }
  puts [format "%s: trunk of %d buffers over %.0f um to (%.0f, %.0f), %d levels of taps and branches, %d gates, %d sinks" \
    $clock [expr {$steps + 1}] $length $end_x $end_y $levels [llength $gated_nets] [llength $sinks]]
  puts "$clock: $balance_pads pad buffers, latest register at [format %.3f [dict get $latest_below $trunk_end]] ns at ss"
}

detailed_placement

# OTHER CLOCKS
# Given a list of nets, the tree builder builds only those and balances no net against another.
# The nets behind the other clocks' gates are therefore built here, and their roots are left to
# the main call, which then counts the time behind the gates.
set gated_names {}
foreach clock [all_clocks] {
  if {[get_name $clock] in $trunk_clocks} continue
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_name $source]] getNet]
    lappend clock_tree_nets [$net getName]
    lappend gated_names {*}[lmap gated [gated_nets_below $net] {$gated getName}]
  }
}
if {[llength $gated_names]} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -apply_ndr none -clk_nets $gated_names
}
