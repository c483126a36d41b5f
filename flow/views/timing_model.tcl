# One corner a session, because with two loaded the fast model takes the slow clock to output.
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty -corner $corner $liberty
}
read_db $::env(VIEWS_DB)
read_spef -corner $corner $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# TOOL SETTINGS
source $::env(VIEWS_MODEL_SETTINGS)

write_timing_model -corner $corner -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_TOP) $::env(VIEWS_OUT)
