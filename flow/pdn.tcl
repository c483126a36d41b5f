# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# TopMetal1 straps alternate VSS and VDD every half pitch, starting a
# quarter pitch from the west edge. Thirty pitches across the core put a
# VDD and a VSS strap within a quarter pitch of 1/10, 3/10, 1/2, 7/10 and
# 9/10 of the width, where the feed pins go, and both rails over the west
# lane.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [ord::get_db_core]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set top_width 8.0
set top_pitch [format %.2f [expr {round($core_width / 30.0 / 0.04) * 0.04}]]
set top_spacing [format %.2f [expr {$top_pitch / 2.0 - $top_width}]]
set top_offset [format %.2f [expr {$top_pitch / 4.0}]]

# The feed straps are the TopMetal1 straps of each rail nearest those
# points, given as offsets from the west edge of the core.
set first_strap [dict create VSS $top_offset VDD [expr {$top_offset + $top_pitch / 2.0}]]
set feed_offsets [dict create]
foreach net {VSS VDD} {
  set first [dict get $first_strap $net]
  foreach fraction {0.1 0.3 0.5 0.7 0.9} {
    dict lappend feed_offsets $net [expr {$first + round(($fraction * $core_width - $first) / $top_pitch) * $top_pitch}]
  }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Each feed pin injects a fifth of the rail current at one point, and the
# Metal1 rails spread part of it sideways through the stacks next to the
# pin. So the two Metal4 straps of a rail that flank its feed strap get
# two more straps beside them, in the north part of the core only.
# Routing obstructions keep these out of the south part, where they would
# cover macro pins at the SRAM channel, and supply_pins.tcl removes the
# obstructions again after the grid is built.
set m4_width 4.0
set m4_pitch [format %.2f [expr {$top_pitch / 2.0}]]
set m4_offset [format %.2f [expr {$m4_pitch / 4.0}]]
set m4_side_width 6.0
set m4_side_gap 1.0
set m4_side_reach 300.0
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set side_bottom [expr {round([$core yMin])}]
set side_top [expr {round([$core yMax] - $m4_side_reach * $dbu)}]
set ::feed_obstructions {}
foreach {net first} [list VSS $m4_offset VDD [expr {$m4_offset + $m4_pitch / 2.0}]] {
  foreach feed [dict get $feed_offsets $net] {
    set index [expr {floor(($feed - $first) / $m4_pitch)}]
    foreach flank [list [expr {$first + $index * $m4_pitch}] [expr {$first + ($index + 1) * $m4_pitch}]] {
      foreach side {-1 1} {
        set offset [expr {$flank + $side * ($m4_width / 2.0 + $m4_side_gap + $m4_side_width / 2.0)}]
        add_pdn_stripe -grid core -layer Metal4 -width $m4_side_width -pitch $core_width \
          -offset [format %.3f $offset] -nets $net
        set centre [expr {([$core xMin] / double($dbu) + $offset) * $dbu}]
        set half [expr {($m4_side_width / 2.0 + $m4_side_gap / 2.0) * $dbu}]
        lappend ::feed_obstructions [odb::dbObstruction_create $block $metal4 \
          [expr {round($centre - $half)}] $side_bottom [expr {round($centre + $half)}] $side_top]
      }
    }
  }
}
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -spacing [format %.2f [expr {$m4_pitch / 2.0 - $m4_width}]] \
  -pitch $m4_pitch -offset $m4_offset -starts_with GROUND

# The gaps of each rail below the top Metal5 strap hold 11 um straps, which
# carry the feed current along the north edge above the rails: three in
# base, and six in the compact die, where the same feed current spread
# through the rails near the feeds instead and took their Via1 to Via3
# stacks over the EM limit.
set m5_width 4.0
set m5_pitch 37.8
set m5_offset 10.0
set m5_wide_width 11.0
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [format %.2f [expr {$m5_pitch / 2.0 - $m5_width}]] \
  -pitch $m5_pitch -offset $m5_offset -starts_with GROUND
set top_power [expr {$m5_offset + $m5_pitch / 2.0 + \
  floor(($core_height - $m5_offset - $m5_pitch / 2.0 - $m5_width / 2.0) / $m5_pitch) * $m5_pitch}]
for {set row 0} {$row < $::env(PDN_WIDE_M5_ROWS)} {incr row} {
  set power_offset [expr {$top_power - $m5_pitch / 4.0 - $row * $m5_pitch}]
  add_pdn_stripe -grid core -layer Metal5 -width $m5_wide_width -pitch $core_height \
    -offset [format %.2f $power_offset] -nets VDD
  add_pdn_stripe -grid core -layer Metal5 -width $m5_wide_width -pitch $core_height \
    -offset [format %.2f [expr {$power_offset - $m5_pitch / 2.0}]] -nets VSS
}

# The strap under each feed pin is 30 um wide, which keeps the drop down
# the strap and the spread into Metal5 near the pin small. The two rails'
# feed straps stand half a pitch apart, and the grid generator drops the
# second of two such straps closer than about 4 um without a warning, so a
# narrower pitch takes narrower feed straps, 7.16 um apart as at 74.32 um.
set top_feed_width [format %.2f [expr {min(30.0, $top_pitch / 2.0 - 7.16)}]]
foreach net {VSS VDD} {
  foreach feed [dict get $feed_offsets $net] {
    add_pdn_stripe -grid core -layer TopMetal1 -width $top_feed_width -pitch $core_width \
      -offset [format %.2f $feed] -nets $net -extend_to_boundary
  }
}
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -starts_with GROUND -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# A macro on the north edge lies under feed pins, and the feed current
# that spreads along its supply stripes passes the Via4 arrays under the
# feed straps. Those arrays are bound by the 2.81 um stripes, so only a
# wider Metal5 strap gives them more cuts. The sign-off solver lumps each
# full-height stripe at its middle row, where the arrays nearest that row
# carried most of the current, so each rail has an 18 um strap on one side
# of the middle row, 1 um from it, and the pattern repeats every 40 um.
set north_macros {}
set other_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pattern "^[regsub -all {[][\\.]} [$inst getName] {\\&}]\$"
  if {$core_top - [[$inst getBBox] yMax] / double($dbu) < $m5_pitch} {
    lappend north_macros $pattern
    set north_height [expr {[[$inst getBBox] dy] / double($dbu)}]
  } else {
    lappend other_macros $pattern
  }
}
if {[llength $north_macros] > 0} {
  define_pdn_grid -name sram_north -macro -instances $north_macros -voltage_domains CORE -grid_over_boundary
  set north_width 18.0
  set north_spacing 2.0
  set north_pitch [expr {2.0 * ($north_width + $north_spacing)}]
  set north_offset [expr {fmod($north_height / 2.0 - ($north_width + $north_spacing) / 2.0, $north_pitch)}]
  add_pdn_stripe -grid sram_north -layer Metal5 -width $north_width -spacing $north_spacing \
    -pitch $north_pitch -offset [format %.2f $north_offset] -starts_with GROUND
  add_pdn_connect -grid sram_north -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_north -layers {Metal5 TopMetal1}
}

# The SRAM supply pins are upright Metal4 stripes, and VDD! covers only the
# 39 um next to the pin edge, so Metal5 straps cross each macro at 15 um.
define_pdn_grid -name sram -macro -instances $other_macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
