source flow/settings.tcl
source flow/common.tcl

set database $::env(ECO_DATABASE)
set out $::env(ECO_OUT)
read_corner_views
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set lines [list "database $database"]

# A trial database that the router left with shorts only extracts when its faults are kept
set extract_options {}
if {[info exists ::env(ECO_ALLOW_FAULTS)] && $::env(ECO_ALLOW_FAULTS) eq "1"} {
  lappend extract_options -allow_connection_faults
  lappend lines "extraction kept the layout's connection faults, so the figures are a trial only"
}
lappend lines ""

# EXTRACTION AND TIMING
# The rules hold one corner each, so every corner is extracted on its own and handed to the
# timer through SPEF. The slow corner takes the max rules and the fast corner the min rules.
set rule_sets [list \
  kit $::env(KIT_RCX_MAX) $::env(KIT_RCX_MIN) \
  raised $::env(ECO_RCX_MAX) $::env(ECO_RCX_MIN)]
set slacks {}
foreach {rules slow_rules fast_rules} $rule_sets {
  foreach corner {slow fast} corner_rules [list $slow_rules $fast_rules] {
    extract_parasitics -ext_model_file $corner_rules {*}$extract_options
    write_spef $out/${rules}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${rules}_$corner.spef
  }
  foreach corner {slow fast} {
    dict set slacks $rules $corner setup_wns [worst_slack -max -corner $corner]
    dict set slacks $rules $corner setup_tns [total_negative_slack -max -corner $corner]
    dict set slacks $rules $corner hold_wns [worst_slack -min -corner $corner]
    dict set slacks $rules $corner hold_tns [total_negative_slack -min -corner $corner]
    foreach check {max min} key {setup_failing hold_failing} {
      set failing [find_timing_paths -path_delay $check -corner $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      dict set slacks $rules $corner $key [llength $failing]
    }
  }
}

# Total net capacitance of each file, to show that the raised rules were taken
proc spef_capacitance {path} {
  set stream [open $path]
  set total 0.0
  while {[gets $stream line] >= 0} {
    if {[string match {\*C_UNIT *} $line] && $line ne "*C_UNIT 1 PF"} {
      error "$path: $line, where pF was expected"
    }
    if {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  close $stream
  return $total
}

lappend lines "NET CAPACITANCE (SPEF total, pF)" [format "%-22s %10s %10s %8s" "" "kit rules" "raised" "ratio"]
foreach corner {slow fast} label {"ss, max rules" "ff, min rules"} {
  set before [spef_capacitance $out/kit_$corner.spef]
  set after [spef_capacitance $out/raised_$corner.spef]
  if {$before <= 0 || $after <= $before} {
    error "the raised rules add no capacitance at the $corner corner ($before, $after)"
  }
  lappend lines [format "%-22s %10.1f %10.1f %8.3f" $label $before $after [expr {$after / $before}]]
}
lappend lines ""

lappend lines "TIMING (ns)" \
  [format "%-22s %10s %10s %8s" "" "kit rules" "raised" "change"]
foreach corner {slow fast} label {ss ff} {
  foreach {key name} {setup_wns "setup WNS" setup_tns "setup TNS" hold_wns "hold WNS" hold_tns "hold TNS"} {
    set before [dict get $slacks kit $corner $key]
    set after [dict get $slacks raised $corner $key]
    lappend lines [format "%-22s %10.3f %10.3f %+8.3f" "$label $name" $before $after [expr {$after - $before}]]
  }
  foreach {key name} {setup_failing "setup endpoints < 0" hold_failing "hold endpoints < 0"} {
    set before [dict get $slacks kit $corner $key]
    set after [dict get $slacks raised $corner $key]
    lappend lines [format "%-22s %10d %10d %+8d" "$label $name" $before $after [expr {$after - $before}]]
  }
}
lappend lines ""

# BANNED CELLS
# The kit update's list gives each banned pattern the edits that replace one instance: buffers of
# the same delay for a delay cell, a resize for clkbuf_1, three mux2 for a mux4.
set banned {}
set list [open $::env(KIT_BANNED)]
foreach line [split [read $list] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]} {
    error "$::env(KIT_BANNED): '$line' is not a pattern, edits each and a replacement"
  }
  dict set banned [lindex $line 0] [lindex $line 1]
}
close $list
set physical {fill sky130_fd_sc_hd__fill_* tap sky130_fd_sc_hd__tapvpwrvgnd_* decap sky130_fd_sc_hd__decap_*}
set physical_counts [dict create fill 0 tap 0 decap 0]
set counts [dict create]
set origins [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set kind ""
  dict for {label pattern} $physical {
    if {[string match $pattern $master]} {
      set kind $label
    }
  }
  if {$kind ne ""} {
    dict incr physical_counts $kind
    continue
  }
  incr cells
  dict for {pattern cost} $banned {
    if {![string match $pattern $master]} continue
    dict incr counts $pattern
    # Layout steps name their cells by purpose (rebuffer, hold, output), synthesis by number
    set origin synthesis
    regexp {^[a-z_]*[a-z]} [plain_name $inst] origin
    if {[string first . [plain_name $inst]] >= 0} {
      set origin synthesis
    }
    set by_origin [expr {[dict exists $origins $pattern] ? [dict get $origins $pattern] : {}}]
    dict incr by_origin $origin
    dict set origins $pattern $by_origin
  }
}

set budget [expr {int(floor(0.08 * $cells))}]
set edits 0
lappend lines "BANNED CELLS" \
  [format "standard cells %d, besides %d fill, %d tap and %d decap cells" $cells \
    [dict get $physical_counts fill] [dict get $physical_counts tap] [dict get $physical_counts decap]] \
  [format "%-32s %9s %10s %8s" cell instances "edits each" edits]
dict for {pattern cost} $banned {
  set count [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}]
  incr edits [expr {$count * $cost}]
  lappend lines [format "%-32s %9d %10d %8d" [string map {sky130_fd_sc_hd__ {}} $pattern] $count $cost \
    [expr {$count * $cost}]]
}
lappend lines [format "%-32s %9s %10s %8d" "all banned cells" "" "" $edits] \
  [format "%-32s %9s %10s %8d" "budget, 8% of standard cells" "" "" $budget] \
  [format "%-32s %9s %10s %8d" "left for the capacitance repair" "" "" [expr {$budget - $edits}]]
dict for {pattern by_origin} $origins {
  set parts [lmap {origin count} [lsort -stride 2 -index 1 -integer -decreasing $by_origin] {format "%s %d" $origin $count}]
  lappend lines "[string map {sky130_fd_sc_hd__ {}} $pattern] by origin: [join $parts {, }]"
}
lappend lines ""

# FREE SITES
# Fill cells count as free, since the ECO removes them where it places a cell. Soft placement
# blockages keep the global placer out but not the legalizer, so free area is given both with
# and without their sites. Each row height keeps its occupied spans merged and sorted, so a
# window is a bisection and a short walk.
set fill_pattern sky130_fd_sc_hd__fill_*
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_keys [lmap row $rows {lindex $row 0}]
set row_bottoms [lsort -integer -unique $row_keys]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]

set cell_shapes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [string match $fill_pattern [[$inst getMaster] getName]]} continue
  lappend cell_shapes [$inst getBBox]
}
set soft_shapes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_shapes [$blockage getBBox]
  } else {
    lappend cell_shapes [$blockage getBBox]
  }
}

proc merge_spans {shapes} {
  global row_bottoms row_height
  set spans [dict create]
  foreach box $shapes {
    set index [expr {max(0, [lsearch -bisect -integer $row_bottoms [expr {[$box yMin] - $row_height + 1}]])}]
    while {$index < [llength $row_bottoms] && [lindex $row_bottoms $index] < [$box yMax]} {
      set bottom [lindex $row_bottoms $index]
      if {$bottom + $row_height > [$box yMin]} {
        dict lappend spans $bottom [list [$box xMin] [$box xMax]]
      }
      incr index
    }
  }
  set merged [dict create]
  foreach bottom $row_bottoms {
    set starts {}
    set ends {}
    set row_spans [expr {[dict exists $spans $bottom] ? [dict get $spans $bottom] : {}}]
    foreach span [lsort -integer -index 0 $row_spans] {
      lassign $span left right
      if {[llength $ends] && $left <= [lindex $ends end]} {
        if {$right > [lindex $ends end]} {
          lset ends end $right
        }
      } else {
        lappend starts $left
        lappend ends $right
      }
    }
    dict set merged $bottom [list $starts $ends]
  }
  return $merged
}

set occupied [dict create \
  cells [merge_spans $cell_shapes] \
  blocked [merge_spans [concat $cell_shapes $soft_shapes]]]

# Free area, in square microns, of the sites whose nearest point lies within a distance along
# x plus y of the point
proc free_area {x y radius spans} {
  global rows row_keys row_height
  set free 0
  set first [lsearch -bisect -integer $row_keys [expr {$y - $radius - $row_height}]]
  foreach row [lrange $rows [expr {max(0, $first)}] end] {
    lassign $row bottom top left right
    if {$bottom > $y + $radius} break
    set reach [expr {$radius - max(0, $bottom - $y, $y - $top)}]
    if {$reach < 0} continue
    set low [expr {max($left, $x - $reach)}]
    set high [expr {min($right, $x + $reach)}]
    if {$low >= $high} continue
    lassign [dict get $spans $bottom] starts ends
    set length [expr {$high - $low}]
    set index [expr {[lsearch -bisect -integer $ends $low] + 1}]
    while {$index < [llength $starts] && [lindex $starts $index] < $high} {
      incr length [expr {max($low, [lindex $starts $index]) - min($high, [lindex $ends $index])}]
      incr index
    }
    set free [expr {$free + $length * ($top - $bottom)}]
  }
  expr {$free / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# HOLD ENDPOINTS AND SRAM INPUTS
# The hundred endpoints with the least hold slack at the fast corner, on the raised rules
set hold_slack [dict create]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {![dict exists $hold_slack $pin] || $slack < [dict get $hold_slack $pin]} {
    dict set hold_slack $pin $slack
  }
}
set hold_points {}
foreach {pin slack} [lrange [lsort -stride 2 -index 1 -real $hold_slack] 0 199] {
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port $pin] getBBox]
    lappend hold_points [list [get_full_name $pin] $slack [$box xCenter] [$box yCenter]]
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "[get_full_name $pin] has no place"
    }
    lappend hold_points [list [get_full_name $pin] $slack $x $y]
  }
}

if {[llength $hold_points] == 0} {
  error "no hold endpoints at the fast corner"
}

set sram_points {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "[plain_name $inst]/[[$iterm getMTerm] getName] has no place"
    }
    lappend sram_points [list "[plain_name $inst]/[[$iterm getMTerm] getName]" {} $x $y]
  }
}

if {[llength $sram_points] == 0} {
  error "no SRAM input pins"
}

# WHITESPACE SUMMARY
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set radii {10 20}
set buffer_area [expr {1.84 * $row_height / double([$block getDbUnitsPerMicron])}]
lappend lines "FREE SITE AREA (um2) within 10 and 20 um, along x plus y, of each pin" \
  "Fill counts as free. The last three columns leave out the [llength $soft_shapes] soft placement blockages." \
  [format "A buf_2 takes %.2f um2." $buffer_area] \
  [format "%-36s %-33s %s" "" "all free sites" "outside soft blockages"] \
  [format "%-22s %6s %6s %6s %8s %8s %8s %6s %8s %8s" pins count radius <buf_2 minimum median mean <buf_2 median mean]
foreach {group points} [list "hold endpoints at ff" $hold_points "SRAM inputs" $sram_points] {
  foreach radius $radii {
    set row [format "%-22s %6d %6s" $group [llength $points] "$radius um"]
    foreach kind {cells blocked} {
      set spans [dict get $occupied $kind]
      set areas [lmap point $points {free_area [lindex $point 2] [lindex $point 3] [dbu $radius] $spans}]
      set short 0
      foreach area $areas {
        if {$area < $buffer_area} {
          incr short
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$areas] / double([llength $areas])}]
      if {$kind eq "cells"} {
        append row [format " %6d %8.1f %8.1f %8.1f" $short [tcl::mathfunc::min {*}$areas] [median $areas] $mean]
      } else {
        append row [format " %6d %8.1f %8.1f" $short [median $areas] $mean]
      }
      dict set free $group $radius $kind $areas
    }
    lappend lines $row
  }
}
lappend lines "" "Hold endpoints with the least slack at ff, with the free area in and outside soft blockages" \
  [format "%-56s %7s %7s %7s %7s %7s" endpoint "ns" "10 um" outside "20 um" outside]
set shown 20
foreach point [lrange $hold_points 0 $shown-1] \
  near [lrange [dict get $free "hold endpoints at ff" 10 cells] 0 $shown-1] \
  near_kept [lrange [dict get $free "hold endpoints at ff" 10 blocked] 0 $shown-1] \
  far [lrange [dict get $free "hold endpoints at ff" 20 cells] 0 $shown-1] \
  far_kept [lrange [dict get $free "hold endpoints at ff" 20 blocked] 0 $shown-1] {
  lappend lines [format "%-56s %7.3f %7.1f %7.1f %7.1f %7.1f" [lindex $point 0] [lindex $point 1] \
    $near $near_kept $far $far_kept]
}

set report [open $out/eco_trial.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
