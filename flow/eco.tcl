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
