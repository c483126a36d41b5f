# LAYOUT AND PARASITICS
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The views' constraints leave out the driving cells and derates, as the models do. Each input
# takes instead the slew that the sign-off driving cell gives it.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set out $::env(VIEWS_OUT)
set slews [open $out/slews.tsv]
foreach line [split [string trim [read $slews]] \n] {
  lassign [split $line \t] name direction max_rise max_fall min_rise min_fall
  if {$direction ne "input"} {
    continue
  }
  set port [get_ports $name]
  set_input_transition -max -rise $max_rise $port
  set_input_transition -max -fall $max_fall $port
  set_input_transition -min -rise $min_rise $port
  set_input_transition -min -fall $min_fall $port
}
close $slews

# PORT PATHS
# Outside their own mode the clock ports feed the clock muxes ahead of the registers that the
# budgets count from, and a search from them there never ends. They are left out in every mode.
file mkdir $out/from $out/to
set skipped [open $out/skipped.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $::env(VIEWS_CLOCK_PORTS)} {
    puts $skipped $name
    continue
  }
  switch [get_property $port direction] {
    input {
      report_checks -from $port -path_delay min_max -format json > $out/from/$name.json
    }
    output {
      report_checks -to $port -path_delay min_max -format json > $out/to/$name.json
    }
  }
}
close $skipped
