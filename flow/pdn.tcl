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
# The widths are set by the static drop limit. A tap strap and its TopVia1
# arrays could carry a fifth of the rail current at half the DC limit with
# less than a third of this metal.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_width [expr {[[ord::get_db_core] dx] / double($dbu)}]
set top_width 8.0
set top_pitch [format %.2f [expr {round($core_width / 30.0 / 0.04) * 0.04}]]
set top_spacing [format %.2f [expr {$top_pitch / 2.0 - $top_width}]]
set top_offset [format %.2f [expr {$top_pitch / 4.0}]]

# CORE GRID
# Thin Metal4 straps under the TopMetal1 straps tie the Metal1 rails up to
# Metal5. The rails and the Metal5 straps run the same way, and without a
# layer across them the rails would reach the grid only where no Metal5
# strap of the other rail covers them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing [format %.2f [expr {$top_pitch / 2.0 - 1.0}]] \
  -pitch $top_pitch -offset $top_offset -starts_with GROUND
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -spacing 14.9 -pitch 37.8 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -starts_with GROUND -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins are upright Metal4 stripes, and VDD! covers only the
# 39 um next to the pin edge, so Metal5 straps cross each macro at 15 um.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
