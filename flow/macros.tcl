# MACRO LOOKUP
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set small_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macros [dict create]

# Flat netlists may escape the hierarchy, so backslashes are dropped and
# either separator is accepted.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $bank_master && $master ne $small_master} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq $bank_master
      && [regexp {(?:^|[./])u_buffer[./]g_bank(?:\[|_)(\d+)\]?_?[./]u_sram[./]u_macro$} $name -> index]} {
    set key bank$index
  } elseif {$master eq $small_master
      && [regexp {(?:^|[./])u_correlator[./]u_reference[./]u_macro$} $name]} {
    set key reference
  } elseif {$master eq $small_master
      && [regexp {(?:^|[./])u_output[./]g_queue(?:\[|_)(\d+)\]?_?[./]u_sram[./]u_macro$} $name -> index]} {
    set key queue$index
  } else {
    utl::error FLW 901 "Macro [$inst getName] ($master) has no place in the floorplan."
  }
  if {[dict exists $macros $key]} {
    utl::error FLW 902 "Two macros match $key: [[dict get $macros $key] getName] and [$inst getName]."
  }
  dict set macros $key $inst
}

set expected {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 reference queue0 queue1}
set missing {}
foreach key $expected {
  if {![dict exists $macros $key]} {
    lappend missing $key
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 903 "Macros not found in the netlist: $missing."
}

# PLACEMENT
# Keep-outs are placement blockages tied to their macro, not instance
# halos. The grid generator keeps its straps a halo away from every side of
# a macro, the channel side included, and the Metal4 straps then stopped
# short of the rails beside it.
set halo $::env(FLOORPLAN_HALO)

proc place_sram {inst origin orient keepout} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $origin x y
  lassign $keepout left bottom right top
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [ord::get_db_core]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {max([$box xMin] - round($left * $dbu), [$core xMin])}] \
    [expr {max([$box yMin] - round($bottom * $dbu), [$core yMin])}] \
    [expr {min([$box xMax] + round($right * $dbu), [$core xMax])}] \
    [expr {min([$box yMax] + round($top * $dbu), [$core yMax])}] $inst
  utl::info FLW 904 "Placed [$inst getName] at $x $y $orient."
}

# Banks 0 to 3 face the channel from the north, banks 4 to 7 from the south
set banks $::env(FLOORPLAN_BANKS)
for {set index 0} {$index < 8} {incr index} {
  set origin [lrange $banks [expr {2 * $index}] [expr {2 * $index + 1}]]
  if {$index < 4} {
    place_sram [dict get $macros bank$index] $origin R0 [list $halo 0 $halo $halo]
  } else {
    place_sram [dict get $macros bank$index] $origin MX [list $halo $halo $halo 0]
  }
}

place_sram [dict get $macros reference] $::env(FLOORPLAN_REFERENCE) R0 [list $halo $halo $halo $halo]

# Output queues face each other, the lower one with its pins north
set queues $::env(FLOORPLAN_QUEUES)
place_sram [dict get $macros queue0] [lrange $queues 0 1] MX [list $halo $halo $halo 0]
place_sram [dict get $macros queue1] [lrange $queues 2 3] R0 [list $halo 0 $halo $halo]

# WEST LANE
if {[info exists ::env(FLOORPLAN_LANE_BLOCKAGE)]} {
  create_blockage -region $::env(FLOORPLAN_LANE_BLOCKAGE)
  utl::info FLW 907 "Placement blocked in ($::env(FLOORPLAN_LANE_BLOCKAGE))."
}

# TAP REGION
# The fence holds the TAP alone, so the rest of the lane stays free for the buses to the channel.
if {[info exists ::env(FLOORPLAN_TAP_REGION)]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $::env(FLOORPLAN_TAP_REGION) x1 y1 x2 y2
  set region [odb::dbRegion_create [ord::get_db_block] tap_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region tap_group]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_tap(_reset)?[./]} [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 908 "No TAP cell found for the TAP region."
  }
  utl::info FLW 909 "Held $count TAP cells in ($x1, $y1) ($x2, $y2)."
}
