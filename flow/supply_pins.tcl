# GRID OBSTRUCTIONS
# pdn.tcl keeps the extra Metal4 straps beside the feed straps out of the
# south part of the core with routing obstructions, which the router must
# not see.
foreach obstruction $::feed_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# FEED PINS
# Each rail gets a TopMetal1 pin at the north edge on its strap nearest
# 1/10, 3/10, 1/2, 7/10 and 9/10 of the core width, under the chip rails.
# The grid generator pins every strap end it takes to the boundary; those
# pins are removed, so that only the ten feed points remain.
set block [ord::get_db_block]
set core [ord::get_db_core]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_height [expr {round(10.0 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] == [$die yMax]} {
        lappend straps $box
      }
    }
  }

  foreach fraction {0.1 0.3 0.5 0.7 0.9} {
    set target [expr {[$core xMin] + $fraction * [$core dx]}]
    set nearest ""
    foreach box $straps {
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $target)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $box
        set best $distance
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 920 "No TopMetal1 strap of $net_name reaches the north edge."
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$nearest getTechLayer] [$nearest xMin] [expr {[$die yMax] - $pin_height}] \
      [$nearest xMax] [$die yMax]
    $pin setPlacementStatus FIRM
    utl::info FLW 921 [format "%s feed pin at x = %.2f um (%.1f um from %.1f of the width)" $net_name \
      [expr {([$nearest xMin] + [$nearest xMax]) / 2.0 / $dbu}] [expr {$best / $dbu}] $fraction]
  }
}
