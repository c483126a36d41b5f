# DRIVE AND DERATES
# The mode's driving cells and derates are left out while its constraints are read. A driving cell
# would add its own delay to every arc of a model. The model writer derates the checks but not the
# clock-to-output arcs, so the models hold nominal delays throughout, and the chip derates them.
foreach command {set_driving_cell set_timing_derate} {
  rename $command views_$command
  proc $command {args} {}
}
source constraints/func.sdc
foreach command {set_driving_cell set_timing_derate} {
  rename $command {}
  rename views_$command $command
}
