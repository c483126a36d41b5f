# CLOCK TRUNK
# The tree builder runs core_clk from its mux at the southwest corner along
# the SRAM channel and up to the first branch. Those nets carry every sink's
# clock, so they get double width and double spacing on upper metal.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

create_ndr -name clock_trunk -width {Metal4:TopMetal1 *2} -spacing {Metal4:TopMetal1 *2}

set mux [$block findInst u_core_clock_mux.u_cell]
if {$mux eq "NULL"} {
  utl::error FLW 941 "The core clock mux is not in the design."
}

set net [[$mux findITerm X] getNet]
set trunk {}
while {1} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $trunk] > 20 || ![[$inst getMaster] isCore] || [$inst isDoNotTouch] \
        || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    break
  }
  lappend trunk [list [$inst getName]]
  set net [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
}
if {[llength $trunk] == 0} {
  utl::error FLW 943 "The core clock mux drives no trunk buffer."
}

# The trunk turns north at the channel centre: the chain cell between the
# first and the last goes there, or a new buffer where the chain has none.
set north_bank [[$block findInst {u_buffer.g_bank[0].u_sram.u_macro}] getBBox]
set south_bank [[$block findInst {u_buffer.g_bank[4].u_sram.u_macro}] getBBox]
set east_bank [[$block findInst {u_buffer.g_bank[3].u_sram.u_macro}] getBBox]
set channel_x [expr {([$north_bank xMin] + [$east_bank xMax]) / 2}]
set channel_y [expr {([$south_bank yMax] + [$north_bank yMin]) / 2}]
if {[llength $trunk] >= 3} {
  set turn [$block findInst [lindex $trunk 1 0]]
} else {
  set after [$block findInst [lindex $trunk 0 0]]
  set after_net [[$after findITerm [expr {[string match *inv* [[$after getMaster] getName]] ? "Y" : "X"}]] getNet]
  set turn [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -net [$after_net getName] \
    -buffer_name clock_trunk_turn -net_name clock_trunk_turn]]]
  assign_ndr -ndr clock_trunk -net [[[$turn findITerm A] getNet] getName]
}
$turn setLocation $channel_x $channel_y
$turn setPlacementStatus PLACED

set report [open $::env(REPORTS_DIR)/clock_trunk.txt w]
puts $report "core_clk trunk from u_core_clock_mux.u_cell, rule clock_trunk (double width and spacing, Metal4 to TopMetal1)"
foreach cell $trunk {
  set inst [$block findInst [lindex $cell 0]]
  lassign [$inst getLocation] x y
  puts $report [format "%s %s (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "first branch: [$net getName], [expr {[llength [$net getITerms]] - 1}] loads"
close $report
utl::info FLW 942 "Clock trunk of [llength $trunk] cells up to [$net getName], turning north at the channel centre ([expr {$channel_x / double($dbu)}], [expr {$channel_y / double($dbu)}])."
