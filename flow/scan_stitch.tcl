# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [clock_root $clock_pin] clock inversions
  if {![dict exists $scan_clocks $clock]} {
    error "scan flop [plain_name $inst] has no known clock"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst [microns $x] [microns $y] [expr {($falling + $inversions) % 2}]]
}

# CHAIN ORDER
# A domain's flops are cut north to south into bands of equal count, one band a chain. Each band
# is walked in serpentine strips. Falling-edge flops lead their chain.
proc order_band {flops strip} {
  set top [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
  set keyed [lmap flop $flops {
    set row [expr {int(($top - [lindex $flop 2]) / $strip)}]
    set along [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    list [lindex $flop 3] $row $along $flop
  }]
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]
  lmap entry $keyed {lindex $entry 3 0}
}

set chains {}
dict for {clock numbers} $scan_clocks {
  set flops [lsort -real -decreasing -index 2 [dict get $domains $clock]]
  set count [llength $numbers]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  foreach number $numbers {
    set band [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    set order [order_band $band $scan_strip]

    # The registers clocked early run as one part of the chain, where the first of them stands,
    # so that only the hop out of the part crosses to a later clock
    set early {}
    set other {}
    foreach flop $order {
      set name [$flop getName]
      if {[llength [lmap pattern $early_registers {if {![string match $pattern $name]} continue; set pattern}]]} {
        lappend early $flop
      } else {
        lappend other $flop
      }
    }
    if {[llength $early]} {
      set first [lsearch -exact $order [lindex $early 0]]
      set order [concat [lrange $other 0 $first-1] $early [lrange $other $first end]]
    }
    # No chain ends on a synchronizer stage: the last other flop takes the end
    if {[sync_stage [lindex $order end]]} {
      for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [sync_stage [lindex $order $i]]} {incr i -1} {}
      if {$i < 0} {
        error "chain $number holds synchronizer stages only"
      }
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
    dict set chains $number [list $clock $order]
  }
}

# STITCH
proc scan_output_net {flop name} {
  set q [$flop findITerm Q]
  if {$q eq "NULL"} {
    set q [$flop findITerm Q_N]
  }
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $q connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_report {}
dict for {number chain} $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$number]
    $scan_in connect $net
  }
  set position 0
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set net [scan_output_net $flop scan_chain_${number}_$position]
    incr position
  }

  # The RTL ties scan_out low. The port now follows the chain through a gate that scan_en opens,
  # so that outside shift it stays low as in the RTL and shows no unknown after reset.
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set tied [$scan_out getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$number]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block scan_out_$number]
  [$gate findITerm X] connect $gated
  $scan_out connect $gated
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [dbu 20]}]
  $gate setPlacementStatus PLACED
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  lappend chain_report [format "chain %d %-8s %5d flops  %s to %s" $number $clock [llength $order] \
    [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
  set positions [lsearch -all -regexp [lmap flop $order {$flop getName}] [join [lmap pattern $early_registers {
    string map {. \\. * .*} ^$pattern}] |]]
  if {[llength $positions]} {
    lappend chain_report [format "chain %d early registers %d at positions %d to %d" $number [llength $positions] \
      [lindex $positions 0] [lindex $positions end]]
  }
}
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $report [join $chain_report \n]
close $report
puts [join $chain_report \n]
