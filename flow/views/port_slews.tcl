# LAYOUT AND PARASITICS
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# SIGN-OFF CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PORT SLEWS AND LOADS
set out $::env(VIEWS_OUT)
file mkdir $out
set slews [open $out/slews.tsv w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $slews [join [list [get_full_name $port] $direction [get_property $port slew_max_rise] \
    [get_property $port slew_max_fall] [get_property $port slew_min_rise] [get_property $port slew_min_fall]] \t]
}
close $slews
write_sdc -no_timestamp -digits 6 $out/constraints.sdc
