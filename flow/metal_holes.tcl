# ENCLOSED HOLES
# The router can close a ring of one net's wire around a hole smaller than the kit's minimum
# enclosed area, which its own check does not report. The holes are found in a DEF of the stage
# and each is filled with a rectangle on the net's own wire, so no other net comes closer.
proc fill_hole {name layer_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $name or layer $layer_name for the hole at ($x0, $y0)"
  }
  set x [ord::microns_to_dbu $x0]
  set y [ord::microns_to_dbu $y0]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect 0 0 [expr {[ord::microns_to_dbu $x1] - $x}] [expr {[ord::microns_to_dbu $y1] - $y}]
  $encoder end
}

proc fill_metal_holes {folder stage} {
  set def $folder/${stage}_holes.def
  set patch $folder/${stage}_holes.tcl
  file delete $patch
  write_def $def
  puts [exec {*}$::env(HOLE_FINDER) --def $def --out $patch]
  set count 0
  set stream [open $patch]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    eval $line
    incr count
  }
  close $stream
  file delete $def
  puts "filled $count hole rectangles"
}
