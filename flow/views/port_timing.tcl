# LAYOUT AND PARASITICS
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# SIGN-OFF SLEWS AND LOADS
# The views' constraints leave out the mode's environment, as the models do. Each input takes
# instead the slew that the sign-off driving cell gives it, and each output the sign-off load.
# Both are set ahead of the constraints, whose port budgets start the first timing update. A load
# set after that update left the timing unchanged, and in shift mode a search from a port never
# ended once the slews of the clock and test control ports had changed after it.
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
set constraints [open $out/constraints.sdc]
foreach line [split [read $constraints] \n] {
  if {[string match "set_load *" $line]} {
    eval $line
  }
}
close $constraints

# VIEW CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PORT PATHS
# The whole design is timed once before the first search from a port. In shift mode a search from
# core_rst_n had not ended after 29 minutes without it, and took 0.1 s with it.
report_checks -path_delay min_max > /dev/null

# Outside their own mode the clock ports feed the clock muxes ahead of the registers that the
# budgets count from, and a search from them there never ends. They are left out in every mode.
# Ports held by case analysis start no path, and a search from scan_en in shift mode never ended.
file mkdir $out/from $out/to
set skipped [open $out/skipped.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $::env(VIEWS_CLOCK_PORTS)} {
    puts $skipped "$name\tclock port"
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    puts $skipped "$name\tcase analysis"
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
