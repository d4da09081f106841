# MACROS
# Placed and fixed, in an orientation that keeps the met4 supply pins upright, inside the core,
# on the manufacturing grid and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $::macro_orients} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[plain_name $first] overlaps [plain_name $second]"
      }
    }
  }
  if {[llength $macros] != 10} {
    lappend faults "[llength $macros] macros where the plan has 10"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and each net's grid is in one piece.
proc check_supplies {args} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend faults "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins off the grid, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# CONSTRAINTS
# No endpoint may go untimed in functional mode, which holds the test pins as sign-off does.
proc check_constraints {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts $report
  if {[regexp -nocase {unconstrained} $report]} {
    error "unconstrained endpoints"
  }
}

# CROSSINGS
# Every path from one clock to another must fall under a crossing's bound, which puts it in the
# path delay group; a path still timed in a clock's own group is a crossing that the
# constraints missed.
proc check_crossings {} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set faults {}
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      with_output_to_variable report {report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max}
      foreach path [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
        regexp {^\s*(\S+)} $path -> start
        regexp {Endpoint: (\S+)} $path -> end
        if {[regexp {Path Group: ([^\n]+)} $path -> group] && $group ne "path delay"} {
          lappend faults "$from to $to: $start to $end"
        }
      }
    }
  }
  if {[llength $faults]} {
    error "crossings without a bound: [join $faults {; }]"
  }
}
