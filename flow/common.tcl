# LOADING
proc read_views {} {
  global tech_lef cell_lef macro_lefs slow_lib macro_libs dont_use
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $slow_lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  set_dont_use $dont_use
}

# From the clock tree on, the layout times and repairs at both corners. The SRAMs have a typical
# view only, which serves both; the constraints derate it.
proc read_corner_views {} {
  global tech_lef cell_lef macro_lefs slow_lib fast_lib macro_libs dont_use
  define_corners slow fast
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
  foreach lib $macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
  set_dont_use $dont_use
}

proc read_constraints {} {
  global sdc_files rc_settings
  # A clean read prints nothing: a name that matches nothing, or an exception that covers
  # nothing, stops the stage.
  foreach sdc $sdc_files {
    with_output_to_variable text {read_sdc $sdc}
    if {[regexp {WARNING|ERROR} $text]} {
      puts $text
      error "$sdc does not read cleanly"
    }
  }
  # The layout times shift and test mode with the functional paths, so that scan paths
  # and the scan enable tree are repaired too. Sign-off holds both pins per mode.
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $rc_settings
}

proc save_stage {name} {
  set out $::env(FLOW_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog -remove_cells $::tap_cell $out/$name.v
}

# NAMES
# Flat names from synthesis keep their dots and brackets; the database escapes the brackets.
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string first $wrapper. [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros under $wrapper"
  }
  return [lindex $found 0]
}

# SCAN FLOPS
# Every kit flop has a scan twin named with a leading s (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1).
proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan twin"
  }
  return $twin
}

# CLOCK DOMAINS
# A flop's domain is the clock port at the root of its clock net, traced back through buffers,
# inverters and clock gates. The second value counts the inversions on the way.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [plain_name $bterm] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match *lclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set net [[$driver findITerm A] getNet]
      incr inversions
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" 0]
}

proc sync_stage {inst} {
  foreach pattern $::sync_stages {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# UNITS
proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# HOLD ROOM
# Registers that the ECO must buffer for hold keep free sites on their input side (hold_room),
# since the ECO legalizes each new cell with every other cell locked and a full row sends it far
# away. The first register of each scan chain keeps chain_head_room sites.
proc hold_room_registers {} {
  global hold_room chain_head_room
  set block [ord::get_db_block]
  set rooms [dict create]
  foreach inst [$block getInsts] {
    foreach {pattern sites} $hold_room {
      if {[string match $pattern [$inst getName]]} {
        dict set rooms $inst $sites
        break
      }
    }
  }
  if {!$chain_head_room} {
    return $rooms
  }
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          dict set rooms $inst $chain_head_room
        } elseif {[regexp {__buf_} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $rooms
}

# The kept sites become placement blockages, so that later legalizing leaves them free. Only the
# ECO's hold repair removes them, for the registers that it buffers.
proc reserve_hold_room {rooms} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set short 0
  set sites_kept 0
  dict for {inst sites} $rooms {
    set box [$inst getBBox]
    set right [$box xMin]
    set left [expr {$right - $sites * $site_width}]
    foreach span [dict get $occupied [$box yMin]] {
      lassign $span x0 x1
      if {$x1 <= $right && $x1 > $left} {
        set left $x1
      }
    }
    set kept [expr {($right - $left) / $site_width}]
    incr sites_kept $kept
    if {$kept < $sites} {
      incr short
      puts "hold room: [plain_name $inst] keeps $kept of $sites sites"
    }
    if {$kept > 0} {
      odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
    }
  }
  puts "hold room: $sites_kept sites beside [dict size $rooms] registers, $short short of their room"
}

# HOLD REPAIR
# The port buffers keep their cells, because hold repair would otherwise make one of them a delay
# cell that drives the whole wire from the port to its registers. The delay goes near the load.
proc port_buffers {} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {__(buf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
        lappend cells [plain_name $inst]
      }
    }
  }
  get_cells $cells
}

proc repair_hold {margin} {
  set held [port_buffers]
  set_dont_touch $held
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $held
}
