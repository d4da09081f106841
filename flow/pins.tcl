# PORTS BY QUERY
# A pattern ending in [*] stands for every bit of the bus, lowest index first.
proc ports_of {pattern} {
  set block [ord::get_db_block]
  if {![regexp {^(\w+)\[\*\]$} $pattern -> base]} {
    if {[$block findBTerm $pattern] eq "NULL"} {
      error "no port $pattern"
    }
    return [list $pattern]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$base\\\[(\\d+)\\\]\$" [plain_name $bterm] -> index]} {
      lappend bits [list $index [plain_name $bterm]]
    }
  }
  if {![llength $bits]} {
    error "no bus $base"
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# Evenly spread places on the layer's tracks between two coordinates, in microns. A group that
# needs more tracks than the span holds spills past both ends, with a warning.
proc track_places {layer_name axis low high count} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set all [lsort -integer [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]]
  set first [llength $all]
  set last -1
  for {set i 0} {$i < [llength $all]} {incr i} {
    if {[lindex $all $i] >= [dbu $low] && [lindex $all $i] <= [dbu $high]} {
      set first [expr {min($first, $i)}]
      set last $i
    }
  }
  set available [expr {$last - $first + 1}]
  if {$available < $count} {
    set spill [expr {($count - $available + 1) / 2}]
    puts "Warning: $count pins spill [expr {$count - $available}] tracks past $low to $high um on $layer_name"
    set first [expr {$first - $spill}]
    set last [expr {$first + $count - 1}]
    set available $count
  }
  set step [expr {$available / $count}]
  set start [expr {$first + ($available - $step * ($count - 1) - 1) / 2}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [microns [lindex $all [expr {$start + $i * $step}]]]
  }
  return $places
}

proc place_group {names layer axis low high fixed descending} {
  set places [track_places $layer $axis $low $high [llength $names]]
  if {$descending} {
    set places [lreverse $places]
  }
  foreach name $names place $places {
    set location [expr {$axis eq "y" ? [list $fixed $place] : [list $place $fixed]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# SIDE EDGES
# Channel k lies between macro rows k and k + 1.
foreach {side edge_x column groups} [list west 0 1 $west_pins east $width 3 $east_pins] {
  foreach {channel patterns} $groups {
    set above [lindex $rows [expr {5 * ($channel - 1) + $column}]]
    set below [lindex $rows [expr {5 * $channel + $column}]]
    set low [expr {[microns [[$below getBBox] yMax]] + $pin_margin}]
    set high [expr {[microns [[$above getBBox] yMin]] - $pin_margin}]
    set names [concat {*}[lmap pattern $patterns {ports_of $pattern}]]
    place_group $names $pin_layer_side y $low $high $edge_x 1
  }
}

# NORTH EDGE
lassign [lrange $rows 1 3] west_macro - east_macro
set low [expr {[microns [[$west_macro getBBox] xMax]] + $pin_margin}]
set high [expr {[microns [[$east_macro getBBox] xMin]] - $pin_margin}]
set names [concat {*}[lmap pattern $north_pins {ports_of $pattern}]]
place_group $names $pin_layer_north x $low $high $die_height 0

# Every port must stand in the tables above
set unplaced {}
foreach bterm [$block getBTerms] {
  set states [lmap bpin [$bterm getBPins] {$bpin getPlacementStatus}]
  if {![llength $states] || [lindex $states 0] in {NONE UNPLACED}} {
    lappend unplaced [plain_name $bterm]
  }
}
if {[llength $unplaced]} {
  error "ports missing from the pin order: $unplaced"
}

# PIN ORDER
# The order as placed, edge by edge, for the hand-off
set placed {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$x < 2.0 ? "west" : ($x > $width - 2.0 ? "east" : "north")}]
  set along [expr {$edge eq "north" ? $x : -$y}]
  lappend placed [list $edge $along [format "%-6s %-20s %-5s %9.3f %9.3f" $edge [plain_name $bterm] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] $x $y]]
}
set order [open $::env(FLOW_OUT)/pin_order.txt w]
foreach pin [lsort -index 0 [lsort -real -index 1 $placed]] {
  puts $order [lindex $pin 2]
}
close $order
