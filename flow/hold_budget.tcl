source flow/settings.tcl

# One mode at one corner of a routed level, read from its DEF with the parasitics and the cell
# library given for that corner, as sign-off times it
set mode $::env(MODE)
set corner $::env(CORNER)
set label [dict get {slow ss fast ff} $corner]
foreach input [concat $::env(DEF) $::env(SPEF) $::env(LIB) $::env(RC_SETTINGS)] {
  if {![file readable $input]} {
    error "hold budget $mode $label: $input is missing"
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $::env(LIB)
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $::env(DEF)

# Before the ECO's route a few nets at the replaced cells cannot be ordered, and their extraction
# has no connections, which the timer refuses. They are left out of the SPEF and keep the
# placement estimate with the updated kit's layer settings, as the ECO times them.
if {$::env(RC_SETTINGS) ne ""} {
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
}
read_spef $::env(SPEF)

# A routed level reads cleanly. Before the ECO's route the nets at the replaced cells have wire
# that no longer reaches the new pins, and the timer names their loads (STA-3192). Those are
# counted, as the ECO counts them, and any other warning stops the budget.
# The redirect is opened here rather than by with_output_to_variable, which evaluates its body
# in its own scope and drops any error that the body raises.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc constraints/$mode.sdc} message]
set text [sta::redirect_string_end]
if {$failed} {
  puts $text
  error "constraints/$mode.sdc: $message"
}
set_propagated_clock [all_clocks]
set unjoined 0
foreach line [split $text \n] {
  if {[string match *STA-3192* $line]} {
    incr unjoined
  } elseif {[regexp {WARNING|ERROR} $line]} {
    puts $text
    error "constraints/$mode.sdc does not read cleanly"
  }
}
set delay_cells 0
foreach pattern {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf*} {
  incr delay_cells [llength [get_cells -quiet -filter "ref_name =~ $pattern" *]]
}

# REFERENCE PINS
# The register that the port delays count from, and its early clock arrival. Both are read before
# any path is found, because the search that they start drops the paths found earlier.
set references [dict create]
foreach clock [all_clocks] {
  set pin [lindex [at_mean_arrival [get_name $clock]] end]
  dict set references [get_name $clock] [list $pin [get_property $pin arrival_min_rise]]
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

proc short {pin} {
  regsub {/[A-Z_]+$} [get_full_name $pin] {}
}

proc objects {kind pattern} {
  set found [get_$kind -quiet {*}$pattern]
  if {![llength $found]} {
    error "no $kind match $pattern"
  }
  return $found
}

# Delay of the delay cells on a path: each cell arc whose instance is a dlygate or clkdlybuf
proc delay_cell_delay {path_end} {
  set total 0.0
  set count 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous from from_arrival
      set inst [$pin instance]
      if {![$pin is_top_level_port] && $inst eq [$from instance]
          && [regexp {__(dlygate|clkdlybuf)} [get_property $inst ref_name]]} {
        set total [expr {$total + $arrival - $from_arrival}]
        incr count
      }
    }
    set previous [list $pin $arrival]
  }
  list $count $total
}

proc hold_paths {args} {
  find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$args
}

# PORT REGISTERS
# The group's register with the worst slack once its delay cells are taken out. The reference
# is the input delay's reference pin, timed early; the capture clock is timed late. The port
# must start at the reference, so that an input delay left out of the table stops the budget.
# The uncertainty column is what is left of the required time, so a common-path credit would
# show there.
set rows {}
proc port_row {group ports} {
  global mode label rows
  set least {}
  set worst ""
  set timed_worst ""
  set timed_under 0
  set bare_under 0
  set ends [hold_paths -from [objects ports $ports]]
  if {![llength $ends]} {
    error "no hold path from $ports in $mode"
  }
  foreach end $ends {
    lassign [delay_cell_delay $end] count delay
    set slack [get_property $end slack]
    set bare [expr {$slack - $delay}]
    if {$timed_worst eq "" || $slack < $timed_worst} { set timed_worst $slack }
    if {$slack < $::hold_margin} { incr timed_under }
    if {$bare < $::hold_margin} { incr bare_under }
    if {$worst eq "" || $bare < [lindex $least 3]} {
      set worst $end
      set least [list $count $delay $slack $bare]
    }
  }
  lassign $least count delay slack bare

  lassign [dict get $::references [get_name [get_property $worst endpoint_clock]]] reference early
  set points [get_property $worst points]
  set start [get_property [lindex $points 0] arrival]
  set arrival [ns [$worst data_arrival_time]]
  set capture [get_property [$worst target_clk_path] arrival]
  set hold [ns [$worst margin]]
  set uncertainty [expr {[ns [$worst data_required_time]] - $capture - $hold}]
  set input_delay [expr {$start - $early}]
  if {abs($input_delay) > 0.001} {
    error [format "%s %s: the port starts %.3f ns after its reference pin %s" \
      $group [short [$worst pin]] $input_delay [get_full_name $reference]]
  }
  lappend rows [format "input   %-5s %-2s %-8s %-58s %6.3f %6.3f %6.3f %6.3f %5.3f %7.3f %2d %6.3f %7.3f %7.3f %4d %4d %4d" \
    $mode $label $group [short [$worst pin]] $early $capture [expr {$arrival - $start}] $hold $uncertainty \
    $slack $count $delay $bare $timed_worst [llength $ends] $timed_under $bare_under]
}

lappend rows [format "input   %-5s %-2s %-8s %-58s %6s %6s %6s %6s %5s %7s %2s %6s %7s %7s %4s %4s %4s" \
  mode co group "capture register, worst without delay cells" ref cap path hold unc slack dc dc_ns no_dc worst ends low low_nodc]
if {$mode eq "func"} {
  port_row phy_rx {-filter "direction == input" phy_rx_*}
  port_row apb {-filter "direction == input" apb_*}
  port_row emu {-filter "direction == input" emu_*}
} else {
  port_row scan_in {scan_in*}
}

# OUTPUT HOLD
# Worst per port group, launched early and held against the reference pin's late arrival
lappend rows [format "output  %-5s %-2s %-8s %-58s %-18s %6s %6s %6s %7s %4s %4s" \
  mode co group "launching register" port launch path req slack ends low]
proc output_row {group ports} {
  global mode label rows
  set ends [hold_paths -to [objects ports $ports]]
  if {![llength $ends]} {
    error "no hold path to $ports in $mode"
  }
  set worst [lindex $ends 0]
  set under 0
  foreach end $ends {
    if {[get_property $end slack] < $::hold_margin} { incr under }
  }
  set points [get_property $worst points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [ns [$worst data_arrival_time]]
  set reference [expr {[ns [$worst data_required_time]] - [ns [$worst margin]]}]
  lappend rows [format "output  %-5s %-2s %-8s %-58s %-18s %6.3f %6.3f %6.3f %7.3f %4d %4d" \
    $mode $label $group [short [get_property [lindex $points 0] pin]] [get_full_name [$worst pin]] \
    $launch [expr {$arrival - $launch}] $reference [get_property $worst slack] [llength $ends] $under]
}
if {$mode eq "func"} {
  output_row phy_tx {-filter "direction == output" phy_tx_*}
  output_row emu_rel {-filter "direction == output" emu_rel_*}
  output_row emu_st {-filter "direction == output" emu_st_*}
  output_row apb {-filter "direction == output" apb_*}
} else {
  output_row scan_out {scan_out*}
}

# PATHS FROM THE PORT REGISTERS
# In func mode every hold endpoint that the PHY RX input registers and the APB hold registers
# launch into. In shift mode only the hop out of each group, from a group register into the
# next register of its chain outside the group.
set scan_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    lappend scan_pins $pin
  }
}
lappend rows [format "launch  %-5s %-2s %-8s %-58s %-62s %7s %4s %4s" mode co group "launching register, worst" endpoint slack ends low]
foreach {group pattern} {rx_input u_rx_parser.input_* apb_held u_apb_regs.held_*} {
  set registers [objects cells $pattern]
  if {$mode eq "func"} {
    set ends [hold_paths -from $registers]
  } else {
    set inside [dict create]
    foreach register $registers {
      dict set inside [get_full_name $register] 1
    }
    set outside [lmap pin $scan_pins {
      if {[dict exists $inside [short $pin]]} continue
      set pin
    }]
    set ends [hold_paths -from $registers -to $outside]
  }
  if {![llength $ends]} {
    error "no hold path from $pattern in $mode"
  }
  set worst [lindex $ends 0]
  set under 0
  foreach end $ends {
    if {[get_property $end slack] < $hold_margin} { incr under }
  }
  lappend rows [format "launch  %-5s %-2s %-8s %-58s %-62s %7.3f %4d %4d" $mode $label $group \
    [short [get_property [lindex [get_property $worst points] 0] pin]] [get_full_name [$worst pin]] \
    [get_property $worst slack] [llength $ends] $under]
}

set report [open $::env(REPORT) w]
puts $report [format "session %-5s %-2s %s, %s, %d delay cells, %d loads unjoined, low under %.3f ns" $mode $label \
  [file tail $::env(DEF)] [file tail $::env(SPEF)] $delay_cells $unjoined $hold_margin]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
