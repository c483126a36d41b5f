source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The routed wires are extracted, because a net that the router took round an obstruction can
# be far longer than global routing estimated.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# NET PINS BEFORE
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

remove_fillers
set before [net_pins]

# REPAIR
# The rules are nominal, and sign-off's slow corner takes 12% more capacitance, so the repair
# keeps a margin of 15% on slew and capacitance.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement

# Wires of every net whose pins changed or moved are removed, so that the router connects them
# again from their new guides.
set block [ord::get_db_block]
set rerouted 0
dict for {name places} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 950 "ECO reroutes $rerouted nets."
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FINISHING
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
