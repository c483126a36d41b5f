source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The routed wires are extracted, because a net that the router took round an obstruction can
# be far longer than global routing estimated. The rules are nominal, and sign-off times the
# slow corner with 1.12 times their capacitance and the fast one with 0.88 times, so each
# corner reads a copy of the SPEF with its capacitance unit scaled alike.
proc read_corner_spefs {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
      utl::error FLW 951 "$spef has no capacitance unit of 1 PF."
    }
    set file [open $spef.$corner w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef.$corner
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_corner_spefs $::env(RESULTS_DIR)/5_4_eco_before.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# NET PINS BEFORE
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

remove_fillers
set before [net_pins]

# REPAIR
# The rules are nominal, and sign-off's slow corner takes 12% more capacitance, so the repair
# keeps a margin of 15% on slew and capacitance.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15

# SETUP
# The repair after the clock tree judges setup on the platform's wire RC of 0.173 fF a micron.
# Long nets in the SRAM channel extract at 0.21 to 0.23 fF a micron, nominal, against 0.155
# for the mean long net, so that repair leaves single-drive cells on legs of 300 to 800 um of
# the bank read mux. Setup is repaired again on the extracted wires, up to the 0.78 ns that an
# ECO through a spare cluster may take.
set eco_setup_margin 0.78
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -verbose

# SETUP IN FUNC
# The flow's constraints time m_axis_tready to the output skid register on test_clk, a path that
# no mode has, and setup repair stalls on it. Where the variant asks for it, setup is repaired
# again with the functional mode's constraints in their place, and the hold repair below keeps
# them. Every flow constraint names a clock, so deleting the clocks removes them all. Buffers are
# not removed there, since that took the input buffer off s_axis_tvalid (run compact-5).
if {$::env(ECO_SETUP_IN_FUNC)} {
  delete_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -verbose
}

# HOLD
# Hold was first repaired on global-route estimates, which make the clock wires slower than
# extraction does. Routed, the tree clocks some flops up to 0.2 ns earlier against the SRAM
# clock pins, so hold is repaired again here on the extracted wires.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# HOLD IN SHIFT
# The flow's constraints time the ring and scan outputs against their functional clocks only. In
# shift every tree runs on test_clk, and those ports count from its mean arrival, which the core
# tree sets later than the ring and TAP trees. Hold is repaired once more with the shift
# constraints in place of the flow's, which this session does not read again.
set_mode shift
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# HOLD IN CAPTURE
# In capture the ring registers run on test_clk, and the ring inputs count from the mean
# test_clk arrival over the ring and TAP trees, which neither mode above times. A second mode
# would have no parasitics and no reference register for the port budgets in this session, so
# the shift clocks are deleted, with the budgets and uncertainty set on them, and the capture
# constraints are read in their place.
delete_clock [all_clocks]
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# LOADS AFTER HOLD
# In the compact layout hold buffers took an SRAM output net over the pin's 64 fF once routed, so
# there the loads are repaired again after the hold repairs.
if {$::env(ECO_REPAIR_AFTER_HOLD)} {
  repair_design -slew_margin 15 -cap_margin 15
}

# SPARE REACH
# The clusters stand on tiles of about 203 by 199 um (199 by 207 in compact), so a register placed
# in the corner of a tile can lie over 200 um from every cluster, measured as the reach check does
# it from the register's centre to the centre of the cluster's first NAND. A register beyond the
# first target of ECO_REACH_UM (195 um) is moved straight toward that NAND to that distance before
# the last legalization. In the denser compact layout legalization moved some by up to 17 um, so
# there each later target takes the registers still beyond 198 um once more.
proc pull_registers {beyond target} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nands {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_.+_nand0$} [$inst getName]]} {
      set box [$inst getBBox]
      lappend nands [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  set pulled 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach nand $nands {
      lassign $nand nand_x nand_y
      set distance [expr {abs($x - $nand_x) + abs($y - $nand_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $nand_x $nand_y]
      }
    }
    lassign $nearest distance nand_x nand_y
    if {$distance <= $beyond * $dbu} {
      continue
    }
    set scale [expr {1.0 - $target * $dbu / $distance}]
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {round($left + ($nand_x - $x) * $scale)}] [expr {round($bottom + ($nand_y - $y) * $scale)}]
    incr pulled
  }
  return $pulled
}

set beyond [lindex $::env(ECO_REACH_UM) 0]
foreach target $::env(ECO_REACH_UM) {
  set pulled [pull_registers $beyond $target]
  utl::info FLW 952 "Moved $pulled registers to within $target um of a spare cluster."
  if {$pulled == 0 && $target ne [lindex $::env(ECO_REACH_UM) 0]} {
    break
  }
  detailed_placement
  set beyond 198
}

# Wires of every net whose pins changed or moved are removed, so that the router connects them
# again from their new guides. The changed design is then routed, filled and extracted.
proc route_changes {before} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  utl::info FLW 950 "ECO reroutes $rerouted nets."
  global_route -end_incremental

  # ROUTING
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  # FINISHING
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The slack below is that of the constraints in force. The final stage reports the flow's.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_corner_spefs $::env(RESULTS_DIR)/5_4_eco.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max
  report_worst_slack -min
}
route_changes $before

# LOADS AFTER ROUTING
# In the compact layout rerouted SRAM output nets came out over the pins' 64 fF (run signoff-14),
# so there the loads are repaired once more on the extracted wires and the changes routed.
if {$::env(ECO_REPAIR_AFTER_HOLD)} {
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  detailed_placement
  route_changes $before
}

# HOLD IN FUNC
# Every repair above ends in the capture constraints, and the register pulls and rerouting come
# after the hold repairs, so the functional mode's hold is not seen again. In run fix1 the output
# queue's A_DIN[31] ended at +0.097 ns there, at the fast corner. Hold is repaired once more with
# the functional constraints on the routed wires, and the changes routed.
delete_clock [all_clocks]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  detailed_placement
  route_changes $before
}

# LIMITS ON THE EXTRACTED WIRES
# The loads repair above judges each net by its global route, and a rerouted net can take a far
# longer way in detailed routing. In run cand1 the compact layout's new buffer into output queue
# 0's A_WEN, south of the macro, reached the pin on its north edge round the east end of the
# macro (0.27 pF). Sign-off read 0.615 ns of slew against the pin's 0.595, where the repair, on
# the global route, saw none. Where the variant asks for it, slew and load are repaired once more
# on the extracted wires, by the routed repair of ECO_ROUTED_LIMITS_SCRIPT, which routes and
# extracts its own changes.
if {$::env(ECO_ROUTED_LIMITS)} {
  remove_fillers
  source $::env(ECO_ROUTED_LIMITS_SCRIPT)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_corner_spefs $::env(RESULTS_DIR)/5_4_eco.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max
  report_worst_slack -min
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
