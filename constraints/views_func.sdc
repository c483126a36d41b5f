# The models are written without the mode's driving cells, loads and derates
# (constraints/environment.tcl). A driving cell would add its own delay to every arc, and the
# model writer derates the checks but not the clock-to-output arcs, so the models hold nominal
# delays throughout and the chip applies its own environment.
source constraints/func_mode.tcl
