# SETTINGS
set chain_count 8
set bin_size 15.0                       ;# Hilbert curve cell, in um
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi
set port_buffer_master sg13g2_buf_4
set port_delay_master sg13g2_dlygate4sd1_1
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# The first stage of a synchronizer must not end a chain, because the scan
# output port would then see a flop that samples an asynchronous input.
set first_stage_pattern {(^|[./])stage1_q($|[$_\[])}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the tree whose functional clock port its clock pin
# traces back to, through buffers, clock gates and the clock muxes. Flops
# that reach test_clk alone form a third group.
array unset ::clock_port_cache
proc clock_ports {net} {
  global clock_port_cache
  set key [$net getName]
  if {[info exists clock_port_cache($key)]} {
    return $clock_port_cache($key)
  }
  set clock_port_cache($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[regexp {lgcp} $master] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set clock_port_cache($key) [lsort -unique $ports]
  return $clock_port_cache($key)
}

# Flops are ordered along a Hilbert curve over bins of the die. Flops that
# are near in that order are near on the die, and the order steps around
# the macros, where a serpentine would cross the bank field.
proc hilbert_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set bins [expr {int(ceil(max([$die dx], [$die dy]) / ($bin_size * $dbu)))}]
set side 1
while {$side < $bins} {
  set side [expr {$side * 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }

  # Spare registers stay off the chains, and a metal-only ECO stitches one in where it is used
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set ports {}
  if {$clock_net ne "NULL"} {
    set ports [clock_ports $clock_net]
  }
  if {"ring_clk" in $ports} {
    set domain ring
  } elseif {"core_clk" in $ports} {
    set domain core
  } elseif {"test_clk" in $ports} {
    set domain test
  } else {
    utl::error FLW 930 "Scan flop [$inst getName] traces to no clock port ($ports)."
  }
  lassign [$inst getLocation] x y
  set column [expr {int(($x - [$die xMin]) / ($bin_size * $dbu))}]
  set row [expr {int(($y - [$die yMin]) / ($bin_size * $dbu))}]
  lappend flops [list $domain [hilbert_index $side $column $row] $x $inst]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 931 "Only [llength $flops] scan flops to stitch."
}

# ORDER
# Each tree is walked along the curve in turn, the core tree first, then
# the ring tree and the flops on test_clk alone, so the chains cross
# between trees as seldom as possible.
# A synchronizer's first stage must not end a chain or feed a lockup
# latch, so the nearest other flop is swapped into the last place of each
# tree's run and of each chain.
proc first_stage_off_end {members pattern} {
  set end [expr {[llength $members] - 1}]
  set other $end
  while {$other >= 0 && [regexp $pattern [string map {\\ ""} [[lindex $members $other 0] getName]]]} {
    incr other -1
  }
  if {$other < 0} {
    utl::error FLW 937 "A chain or tree run holds nothing but synchronizer first stages."
  }
  if {$other != $end} {
    set last [lindex $members $end]
    set members [lreplace $members $end $end [lindex $members $other]]
    set members [lreplace $members $other $other $last]
  }
  return $members
}

set order {}
foreach domain {core ring test} {
  set members [lsearch -all -inline -index 0 $flops $domain]
  set run {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $members]] {
    lappend run [list [lindex $entry 3] $domain]
  }
  if {[llength $run] > 0} {
    lappend order {*}[first_stage_off_end $run $first_stage_pattern]
  }
}

set chains {}
set total [llength $order]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [first_stage_off_end [lrange $order $first $last] $first_stage_pattern]
}

# NETS
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A tie cell, or buffers from one, that drove a scan output port and now drive nothing
proc remove_tie_chain {driver chain} {
  while {1} {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $driver
      return
    }
    if {![string match sg13g2_buf_* $master]} {
      utl::error FLW 934 "scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie cell."
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    set readers 0
    set upstream {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend upstream [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    if {[llength $upstream] != 1} {
      utl::error FLW 933 "scan_out\[$chain\] has no single driver to replace."
    }
    odb::dbNet_destroy $net
    set driver [lindex $upstream 0]
  }
}

# STITCH
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # Chain head: the scan input port, past its port buffer if it has one
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    utl::error FLW 932 "Port scan_in\[$chain\] not found."
  }
  set feed [$scan_in getNet]
  set loads {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffered 0
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      set feed [output_net [$buffer findITerm X] "scan_in_${chain}_buffered"]
      set buffered 1
    }
  }

  # An unread port got no buffer from the flow, so the chain brings its own.
  # Timing repair removes a plain buffer on a port, so it is kept untouched.
  if {!$buffered} {
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_in_${chain}_buffer"]
    set pin_box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
    place_near $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    [$buffer findITerm A] connect $feed
    set feed [output_net [$buffer findITerm X] "scan_in_${chain}_buffered"]
    $buffer setDoNotTouch 1

    # In shift the input is timed from the mean clock arrival, and the first flop's clock can
    # come later than that, so a delay cell keeps hold at the chain's head.
    set delay [odb::dbInst_create $block [$db findMaster $port_delay_master] "scan_in_${chain}_delay"]
    place_near $delay [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    [$delay findITerm A] connect $feed
    set feed [output_net [$delay findITerm X] "scan_in_${chain}_delayed"]
    $delay setDoNotTouch 1
  }

  set previous ""
  set index 0
  foreach member $members {
    lassign $member inst domain
    if {$previous ne "" && $domain ne $previous_domain} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_${index}"]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "scan_lockup_tie_${chain}_${index}"]
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      place_near $latch [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
      place_near $tie [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
      [$latch findITerm D] connect $feed
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net [$tie findITerm L_HI] "scan_lockup_high_${chain}_${index}"]
      set feed [output_net [$latch findITerm Q] "scan_lockup_q_${chain}_${index}"]
      incr lockups
    }
    [$inst findITerm SCD] connect $feed
    set feed [output_net [$inst findITerm Q] "scan_chain_${chain}_${index}"]
    set previous $inst
    set previous_domain $domain
    incr index
  }

  # Chain tail: the last Q drives the scan output port through a buffer of its own, which is
  # kept untouched, because timing-driven placement removes a plain buffer on a port. The tie
  # cell and any buffers that drove the port before are removed.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 933 "scan_out\[$chain\] has no single driver to replace."
  }
  set old_driver [lindex $drivers 0]
  $old_driver disconnect
  remove_tie_chain [$old_driver getInst] $chain

  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_out_${chain}_buffer"]
  set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  place_near $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $port_net
  $buffer setDoNotTouch 1
}

global_connect

# REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  utl::info FLW 935 "Scan chain $chain: [llength $members] flops, from [[lindex $members 0 0] getName] to [[lindex $members end 0] getName]."
  foreach member $members {
    puts $report "$chain [[lindex $member 0] getName]"
  }
}
close $report
utl::info FLW 936 "Stitched $total flops into $chain_count chains with $lockups lockup latches."
