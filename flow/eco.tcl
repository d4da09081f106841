source flow/settings.tcl
source flow/common.tcl

set out $::env(ECO_OUT)
# The ECO repairs hold on the extraction of the routed layout, so only the route of the nets that it
# changes moves its figures before sign-off
set eco_hold_margin 0.02
set eco_hold_rounds 20
set frozen_cells $out/frozen_cells.tsv
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_*}

# UPDATED KIT
# Liberty copies with the banned cells marked, timed at ss and ff, and at tt for the clock slew
# limit. The SRAMs keep their typical view. The repair steps leave tt out (ECO_CORNERS), because
# hold is signed off at ss and ff only, and at tt the derates on the longer clock tree put the
# port registers furthest from their reference.
set eco_corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast typical}}]
set corner_libs [dict create slow $::env(ECO_SLOW_LIB) fast $::env(ECO_FAST_LIB) typical $::env(ECO_TYPICAL_LIB)]
define_corners {*}$eco_corners
foreach corner $eco_corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

proc read_list {path} {
  set stream [open $path]
  set names {}
  foreach line [split [read $stream] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $stream
  return $names
}

set banned [read_list $::env(ECO_BANNED_LIST)]
if {![llength $banned]} {
  error "$::env(ECO_BANNED_LIST) names no cell"
}
set_dont_use [concat $dont_use $banned]

proc physical {master} {
  foreach pattern $::physical_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# FROZEN CELLS
# The first step records the frozen cells, so that later steps know what the ECO added, resized or moved
proc read_frozen {} {
  set stream [open $::frozen_cells]
  set cells [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master x y
    dict set cells $name [list $master $x $y]
  }
  close $stream
  return $cells
}

# Instances that are new, resized or moved since the frozen database
proc changed_cells {} {
  set frozen [read_frozen]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[physical $master] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    set name [$inst getName]
    if {![dict exists $frozen $name] || [dict get $frozen $name] ne [list $master $x $y]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Repairs legalize as they go and shifted 43 unchanged cells by up to 8 um, four clock cells among
# them (run r11). Every cell that keeps its frozen master goes back to its frozen place and stays
# there, and only new and resized cells are legalized around it.
proc restore_frozen_places {} {
  set frozen [read_frozen]
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name]} continue
    lassign [dict get $frozen $name] master x y
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [$inst getOrigin] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      $inst setOrigin $x $y
      incr restored
    }
  }
  if {$restored} {
    puts "frozen places: $restored cells moved back"
  }
}

# Only the given cells are legalized: every other placed cell is locked around detailed_placement,
# so that a full row pushes its new cell to the nearest free sites instead of shifting neighbours.
proc place_only {cells} {
  restore_frozen_places
  set frozen [read_frozen]
  set movable [dict create]
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $frozen $name] && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} continue
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# DETAILED ROUTE
# Every detailed route of the ECO ends on its iteration count, never on wall time. A time limit
# stops a route, and leaves late nets alone in its last quarter, at a point that follows the
# machine's speed and load, so one database could route differently from run to run.
set route_iterations 64

proc route_eco {report} {
  detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter $::route_iterations
}

proc save_eco {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# TIMING OF ONE MODE
# The mode's own constraints at ss with the raised maximum rules, at ff with the raised minimum
# rules and at tt with the raised nominal rules. The parasitics come from OpenROAD's extraction of
# the step's DEF, as sign-off extracts, one corner a session. The router's own extraction read
# data nets of the routed ECO 4% heavier and clock nets lighter than sign-off's, and setup at ss
# 0.19 ns below it. The constraints are read after the parasitics, since their port delays count
# from the register nearest the mean clock arrival. Nets without wire, before the ECO's route,
# keep their estimates from placement with the raised layer settings.
proc extract_corners {name corners} {
  set rules [dict create slow $::env(ECO_RCX_MAX) fast $::env(ECO_RCX_MIN) typical $::env(ECO_RCX_NOM)]
  set def $::out/${name}_extract.def
  write_def $def
  foreach corner $corners {
    set spef $::out/${name}_$corner.spef
    exec env DEF=$def RULES=[dict get $rules $corner] SPEF=$spef {*}$::env(ECO_EXTRACT) >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
  file delete $def
}

proc time_mode {mode} {
  set ::clock_tree_built 1
  source $::env(ECO_RC_SETTINGS)
  estimate_parasitics -placement
  extract_corners $mode $::eco_corners
  with_output_to_variable text {read_sdc constraints/$mode.sdc}
  # The port delays time the design first, and the timer then tells of loads that the extraction
  # left unjoined to their drivers. Before the ECO's route these are loads on nets that a repair
  # changed, and they are only reported.
  set faults [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}]
  set unjoined [lsearch -all -inline $faults {*STA-3192*}]
  if {[llength $unjoined]} {
    puts [join $unjoined \n]
  }
  if {[llength $faults] > [llength $unjoined]} {
    puts $text
    error "constraints/$mode.sdc does not read cleanly"
  }
  set_propagated_clock [all_clocks]
}

proc mode_summary {mode} {
  set lines {}
  foreach corner {slow fast} label {ss ff} {
    set setup [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set hold [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    lappend lines [format "%-6s %-3s setup %7.3f ns, total %9.3f ns, %5d endpoints; hold %7.3f ns, total %9.3f ns, %5d endpoints" \
      $mode $label [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [llength $setup] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] [llength $hold]]
  }
  return $lines
}

# CLOCK NETWORK
# Every net and cell from the clock ports through buffers, inverters and clock gates to the clock
# pins. Gated clocks keep the net names and signal type that synthesis gave them, so the signal
# type alone misses them, and repair then buffered one gated clock (run r11).
proc clock_network {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set cells [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $port]] getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set inst [$iterm getInst]
      if {![regexp {__(clkbuf|clkinv|buf|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} continue
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list [dict values $nets] [dict values $cells]]
}

# Repairs leave the clock network alone: its nets and cells are marked dont-touch while they run
proc protect_clock_network {protect} {
  lassign [clock_network] nets cells
  foreach object [concat $nets $cells] {
    $object setDoNotTouch $protect
  }
  return [llength $nets]
}

# HOLD ROOM
# The frozen placement keeps free sites as placement blockages on the input side of the registers
# that the ECO buffers for hold. Each hold buffer is put beside the frozen pin that it leads to, and
# that register's blockage is removed first, so that legalizing gives it those sites. The pin is
# found through the chain of buffers that ends on it. Buffers of registers without room stay
# where the repair put them.
proc served_pin {inst} {
  for {set hop 0} {$hop < 16} {incr hop} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return [lindex $loads 0]
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![regexp {__buf_} [[$inst getMaster] getName]]} {
      return $load
    }
  }
  return ""
}

# A register's room is the nearest hard blockage in its row, up to 8 um away: repairs after the
# tree stage may resize a register or shift it by a few sites. A neighbouring register with a room
# of its own is at least a register's width away.
proc room_beside {inst} {
  set box [$inst getBBox]
  set best ""
  set reach [dbu 8.0]
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set room [$blockage getBBox]
    if {[$room yMin] != [$box yMin]} continue
    set gap [expr {max([$room xMin] - [$box xMax], [$box xMin] - [$room xMax], 0)}]
    if {$gap <= $reach} {
      set best $blockage
      set reach $gap
    }
  }
  return $best
}

proc rooms_kept {} {
  set count 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      incr count
    }
  }
  return $count
}

set released_rooms [dict create]
proc release_room {register} {
  if {[$register findITerm CLK] eq "NULL"} {
    return 0
  }
  set room [room_beside $register]
  if {$room eq ""} {
    return 0
  }
  odb::dbBlockage_destroy $room
  dict set ::released_rooms [$register getName] 1
  return 1
}

# Rooms of the registers whose hold misses the margin at ss or ff, before the repair looks for sites
proc release_missing_rooms {margin} {
  set released 0
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
      set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set register [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
      if {$register ne "NULL"} {
        incr released [release_room $register]
      }
    }
  }
  return $released
}

proc place_in_room {cells} {
  set released 0
  foreach inst $cells {
    set pin [served_pin $inst]
    if {$pin eq ""} continue
    set register [$pin getInst]
    incr released [release_room $register]
    if {![dict exists $::released_rooms [$register getName]]} continue
    set box [$register getBBox]
    $inst setOrient [$register getOrient]
    $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [$box yMin]
  }
  return $released
}

# NEW CELLS AND THEIR DISTANCE
# Every cell that the ECO added, with the distance from its centre to the nearest pin that its
# output drives. For a hold buffer that is the pin that it delays, and the aim is about 10 um.
# Port buffers keep their frozen cells but for banned ones.
proc new_cell_report {path} {
  set frozen [read_frozen]
  set lines {}
  set kinds [dict create]
  set hold {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $frozen [$inst getName]] || [physical [$master getName]] || [$master isBlock]} continue
    regsub {[0-9_]+$} [plain_name $inst] {} kind
    dict incr kinds $kind
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {$best eq ""} continue
    if {[string match hold* $kind]} {
      lappend hold [lindex $best 0]
    }
    lappend lines [format "%8.1f um  %-10s %-10s %s to %s" [lindex $best 0] $kind \
      [string map {sky130_fd_sc_hd__ {}} [$master getName]] [plain_name $inst] [lindex $best 1]]
  }

  set swapped 0
  set port_changes {}
  foreach cell [port_buffers] {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    set key [$inst getName]
    if {![dict exists $frozen $key]} continue
    set was [lindex [dict get $frozen $key] 0]
    if {$was eq [[$inst getMaster] getName]} continue
    if {$was in $::banned} {
      incr swapped
    } else {
      lappend port_changes "port buffer $name $was -> [[$inst getMaster] getName]"
    }
  }

  set far 0
  foreach distance $hold {
    if {$distance > 10.0} {
      incr far
    }
  }
  set count [llength $hold]
  set summary [list [format "hold buffers: %d, distance to the pin delayed at most %.1f um, mean %.1f um, %d over 10 um" \
    $count [expr {$count ? [tcl::mathfunc::max {*}$hold] : 0}] \
    [expr {$count ? [tcl::mathop::+ {*}$hold] / $count : 0}] $far]]
  set others {}
  dict for {kind number} $kinds {
    if {![string match hold* $kind]} {
      lappend others "$number $kind"
    }
  }
  lappend summary "other new cells: [join $others {, }]"
  lappend summary "port buffers changed by repairs: [llength $port_changes], swapped for banned cells: $swapped"
  set stream [open $path w]
  puts $stream [join [concat $summary $port_changes] \n]
  puts $stream [join [lsort -real -decreasing -index 0 $lines] \n]
  close $stream
  return [join $summary \n]
}
