# Without the mode's environment, as in views_func.sdc.
source constraints/shift_mode.tcl
