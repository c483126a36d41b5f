# Both corners are loaded, so that each port budget counts from a register near the mean clock
# arrival at either corner.
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach liberty $::env(VIEWS_LIBERTY_$corner) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(VIEWS_DB)
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_OUT)
