foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# One nominal extraction, which each corner's SPEF scales by its capacitance factor.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_OUT)
