source flow/settings.tcl
source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set failed {}

# PENDING TARGETS
# A target listed in signoff/pending as check_layout.NAME prints PENDING instead of FAIL, and a
# listed target that is met fails, so that its row goes.
set pending {}
if {[file exists signoff/pending] && ![info exists ::env(CHECK_LAYOUT_STRICT)]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^check_layout\.(\w+)\s} $line -> name]} {
      lappend pending $name
    }
  }
  close $file
}

proc verdict {name ok detail} {
  if {$name in $::pending} {
    puts "[expr {$ok ? "FAIL" : "PENDING"}] $name: $detail[expr {$ok ? " (met, so its row in signoff/pending must go)" : ""}]"
    if {$ok} {
      lappend ::failed $name
    }
    return
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    lappend ::failed $name
  }
}

proc near {a b {tolerance 0.005}} {
  expr {abs($a - $b) <= $tolerance}
}

# SETTINGS
set scan_numbers [concat {*}[dict values $scan_clocks]]
set settings_faults {}
if {$aspect != 1.5} { lappend settings_faults "aspect $aspect" }
if {[lsort -integer $scan_numbers] ne {0 1 2 3 4 5 6 7}} { lappend settings_faults "chains $scan_numbers" }
if {[dict get $scan_clocks clk_emu] ne {6} || [dict get $scan_clocks clk_apb] ne {7}} {
  lappend settings_faults "chain clocks $scan_clocks"
}
if {[lsearch -glob $dont_use *mux4*] < 0} { lappend settings_faults "mux4 not barred" }
foreach layer [list $pin_layer_side $pin_layer_north] {
  if {$layer ni {met1 met2 met3 met4}} { lappend settings_faults "pins on $layer" }
}
verdict settings [expr {![llength $settings_faults]}] [expr {[llength $settings_faults] ? [join $settings_faults {, }] : "3:2, eight chains, mux4 barred, pins on met1 to met4"}]

# The specification sizes the outline at 48% starting utilization. A given outline is not sized
# from the utilization at all.
if {[llength $die_outline] == 2} {
  verdict floorplan_utilization 0 "the floorplan keeps the outline of [join $die_outline { x }] um, sized at [format %.0f [expr {100.0 * $utilization}]]% for earlier cells, against 48%"
} else {
  verdict floorplan_utilization [near $utilization 0.48 0.0001] [format "the floorplan is sized at %.0f%%, against 48%%" [expr {100.0 * $utilization}]]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$height / $width}]
verdict outline [expr {abs($ratio - $aspect) <= 0.005 * $aspect}] [format "die %.2f x %.2f um, height over width %.4f" $width $height $ratio]

# CELLS
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} continue
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# UTILIZATION
# Placed cells include port buffers and repair, so the band above the target is the repair allowance.
# The clock trees and the repairs after routing add about six points more (run r11: 45.3% placed,
# 49.6% with the trees, 50.9% routed), so a routed layout is allowed two points more.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set allowance [expr {$routed ? 10.0 : 8.0}]
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set placed_utilization [expr {100.0 * $cell_area / $free}]
set target [expr {100.0 * ([llength $die_outline] == 2 ? $outline_utilization : $utilization)}]
verdict utilization [expr {$placed_utilization >= $target - 1.0 && $placed_utilization <= $target + $allowance}] \
  [format "%.1f%% of the core less macros, %s, target %.0f%% at synthesis and up to %.0f points more" \
    $placed_utilization [expr {$routed ? "routed" : "placed"}] $target $allowance]

# MACROS
set orient_faults {}
set grid_faults {}
foreach {row west west_orient east east_orient} $macro_rows {
  foreach wrapper [list $west $east] orient [list $west_orient $east_orient] side {west east} {
    if {[catch {find_macro $wrapper} macro]} {
      lappend orient_faults "$wrapper missing"
      continue
    }
    if {[$macro getOrient] ne $orient} {
      lappend orient_faults "$wrapper [$macro getOrient] where row $row wants $orient"
    }
    set box [$macro getBBox]
    set top [microns [$box yMax]]
    set steps [expr {($top - $macro_grid_offset) / $macro_grid}]
    set x [microns [$box xMin]]
    set edge_x [expr {$side eq "west" ? $strip : $width - $strip - [microns [$box getDX]]}]
    if {![near $steps [expr {round($steps)}] 0.001] || ![near $x $edge_x]} {
      lappend grid_faults [format "%s at %.3f %.3f" $wrapper $x $top]
    }
  }
}
verdict macro_orientation [expr {![llength $orient_faults] && [llength $macros] == 10}] \
  [expr {[llength $orient_faults] ? [join $orient_faults {, }] : "[llength $macros] macros as the row table"}]
verdict macro_grid [expr {![llength $grid_faults]}] \
  [expr {[llength $grid_faults] ? [join $grid_faults {, }] : "top edges on the $macro_grid um grid plus $macro_grid_offset, sides on the strips"}]

# KEEP-OUTS
# No cell in a macro's keep-out or in the strips beside the macro rows
set boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend boxes [list [dbu [expr {[microns [$box xMin]] - $pin_side_keepout}]] [dbu [expr {[microns [$box yMin]] - $pin_edge_keepout}]] \
    [dbu [expr {[microns [$box xMax]] + $pin_side_keepout}]] [dbu [expr {[microns [$box yMax]] + $pin_edge_keepout}]]]
  if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
    lappend boxes [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend boxes [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
}
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach keepout $boxes {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [plain_name $inst]
      break
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lrange $intruders 0 2]" : "no cell within $pin_edge_keepout um of a macro's pin edge or $pin_side_keepout um of its sides"}]

# PIN SIDES
proc ports_matching {pattern} {
  if {![regexp {^(\w+)\[\*\]$} $pattern -> base]} {
    return [list $pattern]
  }
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {![regexp "^$base\\\[\\d+\\\]\$" [plain_name $bterm]]} continue
    plain_name $bterm
  }
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set side_faults {}
set expected {}
foreach {side groups} [list west $west_pins east $east_pins] {
  set column [expr {$side eq "west" ? 0 : 1}]
  foreach {channel patterns} $groups {
    set above [find_macro [lindex $macro_rows [expr {5 * ($channel - 1) + 1 + 2 * $column}]]]
    set below [find_macro [lindex $macro_rows [expr {5 * $channel + 1 + 2 * $column}]]]
    set low [[$below getBBox] yMax]
    set high [[$above getBBox] yMin]
    foreach pattern $patterns {
      foreach name [ports_matching $pattern] {
        dict set expected $name 1
        lassign [pin_box $name] x0 y0 x1 y1
        set at_edge [expr {$side eq "west" ? $x0 == [$die xMin] : $x1 == [$die xMax]}]
        if {$x0 eq "" || !$at_edge || $y0 < $low || $y1 > $high} {
          lappend side_faults "$name off the $side mouth of channel $channel"
        }
      }
    }
  }
}
set low [[[find_macro [lindex $macro_rows 1]] getBBox] xMax]
set high [[[find_macro [lindex $macro_rows 3]] getBBox] xMin]
foreach pattern $north_pins {
  foreach name [ports_matching $pattern] {
    dict set expected $name 1
    lassign [pin_box $name] x0 y0 x1 y1
    if {$x0 eq "" || $y1 != [$die yMax] || $x0 < $low || $x1 > $high} {
      lappend side_faults "$name off the north edge above the spine"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $expected [plain_name $bterm]]} {
    lappend side_faults "[plain_name $bterm] in no pin group"
  }
}
verdict pin_sides [expr {![llength $side_faults]}] \
  [expr {[llength $side_faults] ? "[llength $side_faults] faults: [join [lrange $side_faults 0 4] {, }]" : "[dict size $expected] pins on their edges and channel mouths"}]

# ROUTING LAYERS
# Signals on met1 to met4, supply straps on met1, met4 and met5, the block's supply pins on met5.
# Supply shapes on met2 and met3 are allowed only as the small pads of the via stacks.
set layer_faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply ? $layer ne "met5" : $layer ni {met1 met2 met3 met4}} {
        lappend layer_faults "pin [plain_name $bterm] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set pad [expr {max([$box getDX], [$box getDY]) <= [dbu 3.4]}]
        if {$layer ni {met1 met4 met5} && !($pad && $layer in {met2 met3})} {
          lappend layer_faults "[$net getName] strap on $layer"
        }
      }
    }
  }
}
# Routed signal wires are held to met4 by the sign-off command's routing check, so only the
# router's layer settings are checked here
if {$signal_layers ne "met1-met4" || [lindex [split $clock_layers -] end] ne "met4"} {
  lappend layer_faults "routing layers $signal_layers, clocks $clock_layers"
}
verdict routing_layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? "[llength $layer_faults] faults: [join [lrange [lsort -unique $layer_faults] 0 4] {, }]" : "signals on met1 to met4, supplies on met1, met4 and met5, supply pins on met5"}]

# SCAN CHAINS
# Each chain is traced from scan_in through SCD and Q, past buffers and inverters, to scan_out.
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain_name $bterm]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {__((clk)?(buf|inv)|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_} $master] || [string match scan_out_gate_* [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s(e?)df} $master]} {
    dict set flops $inst 0
  } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    lappend plain_flops [plain_name $inst]
  }
}
verdict scan_flops [expr {![llength $plain_flops] && [dict size $flops]}] \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, such as [lrange $plain_flops 0 2]" : "[dict size $flops] scan flops, no other flop"}]

set chain_faults {}
set lengths {}
dict for {clock numbers} $scan_clocks {
  foreach number $numbers {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$number\] drives nothing"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
      set next [next_scan_pins $net]
      if {[llength $next] != 1} {
        lappend chain_faults "chain $number forks or stops after [expr {$last eq "" ? "scan_in" : [plain_name $last]}]"
        break
      }
      set next [lindex $next 0]
      if {[string match *dbBTerm* $next]} {
        if {[plain_name $next] ne "scan_out\[$number\]"} {
          lappend chain_faults "chain $number ends at [plain_name $next]"
        }
        break
      }
      set flop [$next getInst]
      if {![dict exists $flops $flop] || [dict get $flops $flop]} {
        lappend chain_faults "chain $number meets [plain_name $flop] twice or off the scan flops"
        break
      }
      dict set flops $flop 1
      set pin [$flop findITerm CLK]
      if {$pin eq "NULL"} {
        set pin [$flop findITerm CLK_N]
      }
      if {[lindex [clock_root $pin] 0] ne $clock} {
        lappend chain_faults "chain $number holds [plain_name $flop] of another clock"
      }
      incr length
      set last $flop
      set q [$flop findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        set q [$flop findITerm Q_N]
      }
      set net [$q getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "chain $number stops at [plain_name $flop]"
        break
      }
    }
    if {$last ne "" && [sync_stage $last]} {
      lappend chain_faults "chain $number ends on the synchronizer stage [plain_name $last]"
    }
    lappend lengths $number $length
  }
}
set loose [llength [lmap {flop used} $flops {expr {$used ? [continue] : $flop}}]]
if {$loose} {
  lappend chain_faults "$loose scan flops in no chain"
}
set core_lengths [lmap {number length} $lengths {expr {$number in [dict get $scan_clocks clk_core] ? $length : [continue]}}]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] > 1.05 * [tcl::mathfunc::min {*}$core_lengths] + 1} {
  lappend chain_faults "core chains uneven: $core_lengths"
}
verdict chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? "[join [lrange $chain_faults 0 4] {, }]" : "lengths [join [lmap {number length} $lengths {list $number:$length}] { }]"}]

# BANNED CELLS
# The kit update's list (scripts/kit_banned.txt) gives the edits that replace one instance of each
# banned pattern. The ECO budget is 8% of the cell instances, and a mux4 fails outright, since the
# flow bars it from synthesis on.
set banned {}
set list [open scripts/kit_banned.txt]
foreach line [split [read $list] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]} {
    error "scripts/kit_banned.txt: '$line' is not a pattern, edits each and a replacement"
  }
  dict set banned [lindex $line 0] [lindex $line 1]
}
close $list
set banned_counts [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  dict for {pattern edits} $banned {
    if {[string match $pattern $master]} {
      dict incr banned_counts $pattern
      break
    }
  }
}
set cost 0
set muxes 0
set parts {}
dict for {pattern count} $banned_counts {
  incr cost [expr {$count * [dict get $banned $pattern]}]
  if {[string match *mux4* $pattern]} {
    incr muxes $count
  }
  lappend parts "$count [string map {sky130_fd_sc_hd__ {}} $pattern]"
}
set budget [expr {int(0.08 * [llength $cells])}]
verdict banned_cells [expr {$muxes == 0 && $cost <= $budget}] \
  [format "%s: %d edits of the %d that 8%% of %d cells allow" \
    [expr {[llength $parts] ? [join $parts {, }] : "no banned cell"}] $cost $budget [llength $cells]]

if {[llength $failed]} {
  puts "check_layout: [llength $failed] targets missed: $failed"
  exit 1
}
puts "check_layout: all targets met"
