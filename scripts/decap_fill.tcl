source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

# FILL WITH DECAP
# The placer takes the widest cell that fits each gap, so the decap cells fill most of the free
# sites and the plain fill cells close the rest.
remove_fillers
filler_placement [concat $::env(DECAP_CELLS) $::env(DECAP_FILL_CELLS)]
global_connect
check_placement

# COUNTS
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach master [concat $::env(DECAP_CELLS) $::env(DECAP_FILL_CELLS)] {
  set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  utl::info FLW 960 "$master: $count instances"
  if {$count == 0} {
    utl::error FLW 961 "No $master was placed."
  }
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
