# CLOCK ARRIVALS
# Arrival of the rising edge at a clock pin, midway between early and late, in ns
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  foreach line [split $text \n] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%7.3f %7.3f %7.3f %7.3f %6d" $low $mean $high [expr {$high - $low}] [llength $values]
}

# The tree's cells from the clock pin up to the port, with the arrival at each one's output
proc tree_stages {pin corner} {
  set rows {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    set at [clock_arrival $driver $corner]
    if {$at eq ""} {
      error "no clock arrival at [get_full_name $driver]"
    }
    set rows [linsert $rows 0 [list $at [get_full_name $cell] [string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]]]]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] > 1} {
      set input [get_pins -quiet -of_objects $cell -filter "direction == input && name == CLK"]
    }
    if {[llength $input] != 1} break
    set net [get_nets -of_objects $input]
  }
  set at [clock_arrival $pin $corner]
  lappend rows [list $at [get_full_name $pin] register]
  return $rows
}

# Insertion delay and spread per clock and corner: at every register, at the registers on port
# paths, and at the SRAM clock pins
proc clock_report {file} {
  set interface {phy_* emu_* apb_*}
  set port_cells [concat \
    [get_fanout -from [get_ports -filter "direction == input" $interface] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" $interface] -startpoints_only -only_cells]]
  set port_names {}
  foreach cell $port_cells {
    dict set port_names [get_full_name $cell] 1
  }
  set lines [list "clock    corner  group          least    mean   most  spread  pins (ns)"]
  foreach clock {clk_core clk_emu clk_apb} {
    foreach corner {slow fast} {
      set groups [dict create registers {} port_registers {} early_registers {} srams {}]
      set latest ""
      foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set at [clock_arrival $pin $corner]
        if {$at eq ""} continue
        if {$latest eq "" || $at > [lindex $latest 0]} {
          set latest [list $at $pin]
        }
        set cell [get_full_name [$pin instance]]
        if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
          dict lappend groups srams $at
        } else {
          dict lappend groups registers $at
          if {[dict exists $port_names $cell]} {
            dict lappend groups port_registers $at
          }
          foreach pattern $::early_registers {
            if {[string match $pattern $cell]} {
              dict lappend groups early_registers $at
              break
            }
          }
        }
      }
      dict for {group values} $groups {
        if {[llength $values]} {
          lappend lines [format "%-8s %-7s %-14s %s" $clock $corner $group [spread $values]]
        }
      }
      if {$latest ne ""} {
        dict set stages $clock $corner [tree_stages [lindex $latest 1] $corner]
      }
    }
  }

  # STAGES TO THE LATEST REGISTER
  # Arrival at each cell of the tree on the way to the clock's latest register, and what each
  # stage adds, its wire included
  dict for {clock corners} $stages {
    dict for {corner rows} $corners {
      lappend lines "" "$clock $corner: [llength $rows] stages to the latest register"
      set previous 0.0
      foreach row $rows {
        lassign $row at name cell
        lappend lines [format "  %7.3f %+7.3f  %-16s %s" $at [expr {$at - $previous}] $cell $name]
        set previous $at
      }
    }
  }
  with_output_to_variable skew {report_clock_skew -digits 3}
  lappend lines "" $skew
  with_output_to_variable skew {report_clock_skew -hold -digits 3}
  lappend lines $skew

  # Cells that the kit update bans, with their edits in the ECO
  set delay_cells 0
  set small_clock_buffers 0
  set four_muxes 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__dlygate4sd* $master]} { incr delay_cells }
    if {[string match *__clkbuf_1 $master]} { incr small_clock_buffers }
    if {[string match *__mux4_* $master]} { incr four_muxes }
  }
  lappend lines "cells the kit update bans: $delay_cells delay cells, $small_clock_buffers drive-1 clock buffers, $four_muxes four-input muxes"
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
