# Pins are fixed here in bus order, so that the placer and the chip see the
# same boundary from the floorplan on.
proc place_pin_row {names edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMin] / double($dbu)}] $position] \
          -pin_size {0.72 0.2} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $position] \
          -pin_size {0.72 0.2} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer Metal2 -location [list $position [expr {[$die yMin] / double($dbu)}]] \
          -pin_size {0.2 0.72} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# WEST EDGE
# Sample input at the foot of the middle band, next to the bank field, and
# the ring above it.
lassign $::env(FLOORPLAN_WEST_PINS) west_low west_high
set sample_pins [concat {s_axis_tvalid s_axis_tlast s_axis_tready} [bus s_axis_tdata 16]]
place_pin_row $sample_pins west [expr {$west_low + 20.0}] 2.52
set ring_pins [concat {ring_clk ring_rst_n ring_in_valid} [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
place_pin_row $ring_pins west [expr {($west_low + $west_high) / 2.0}] 2.52

# EAST EDGE
# Output port in the channel between the two queue macros
lassign $::env(FLOORPLAN_EAST_PINS) east_low east_high
set output_pins [concat {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser} [bus m_axis_tdata 32]]
place_pin_row $output_pins east [expr {($east_low + $east_high) / 2.0 - 17.5 * 0.84}] 0.84

# SOUTH EDGE
# The core clock comes first, at the south-west corner, where the chip's
# distribution delivers it.
lassign $::env(FLOORPLAN_SOUTH_PINS) south_low south_high
set test_pins [concat {core_clk core_rst_n test_clk test_mode scan_en tap_trst_n tap_tms tap_tdi tap_tdo} \
  [bus scan_in 8] [bus scan_out 8]]
place_pin_row $test_pins south $south_low 1.92

# FIX
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
    continue
  }
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 905 "Ports without a place on the boundary: $unplaced."
}
if {$south_low + [llength $test_pins] * 1.92 > $south_high} {
  utl::error FLW 906 "South pins run past the west lane."
}
