source constraints/environment.tcl
source constraints/shift_mode.tcl
