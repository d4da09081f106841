# ROWS
set rows {}
set heights {}
foreach {row west west_orient east east_orient} $macro_rows {
  set west_macro [find_macro $west]
  set east_macro [find_macro $east]
  lappend rows $row $west_macro $west_orient $east_macro $east_orient
  lappend heights [expr {max([microns [[$west_macro getMaster] getHeight]], [microns [[$east_macro getMaster] getHeight]])}]
}

# Bands and channels share the height that the rows leave
set free_height [expr {$height - [tcl::mathop::+ {*}$heights]}]
set top [expr {$core_top - $band_share * $free_height}]

# PLACEMENT
# Each row's top edge goes to the nearest grid line, which keeps the port-1 pins on the router's
# preferred offset from the tracks.
set macro_report {}
set tops {}
set bottoms {}
foreach {row west_macro west_orient east_macro east_orient} $rows row_height $heights share [concat $channel_shares 0] {
  set snapped [expr {$macro_grid * round(($top - $macro_grid_offset) / $macro_grid) + $macro_grid_offset}]
  foreach macro [list $west_macro $east_macro] orient [list $west_orient $east_orient] side {west east} {
    set master [$macro getMaster]
    set macro_width [microns [$master getWidth]]
    set x [expr {$side eq "west" ? $strip : $width - $strip - $macro_width}]
    set y [expr {$snapped - [microns [$master getHeight]]}]
    $macro setOrient $orient
    $macro setLocation [dbu $x] [dbu $y]
    $macro setPlacementStatus FIRM
    lappend macro_report [format "row %d %-5s %-30s %-5s at %9.3f %9.3f" $row $side [plain_name $macro] $orient $x $y]
  }
  lappend tops $snapped
  lappend bottoms [expr {$snapped - $row_height}]
  set top [expr {$snapped - $row_height - $share * $free_height}]
}

# DERIVED SIZES
set north_band [expr {$core_top - [lindex $tops 0]}]
set south_band [expr {[lindex $bottoms end] - $core_margin}]
set channels [lmap bottom [lrange $bottoms 0 end-1] next [lrange $tops 1 end] {expr {$bottom - $next}}]
lassign [lrange $rows 1 4] west_macro - east_macro
set spine [expr {[microns [lindex [$east_macro getLocation] 0]] - [microns [[$west_macro getBBox] xMax]]}]
lassign [lrange $rows 11 14] west_macro - east_macro
set wide_spine [expr {[microns [lindex [$east_macro getLocation] 0]] - [microns [[$west_macro getBBox] xMax]]}]
if {$south_band < 10.0 || $north_band < 10.0} {
  error "bands of [format %.2f $north_band] and [format %.2f $south_band] um leave the outer port-1 pins no room"
}
