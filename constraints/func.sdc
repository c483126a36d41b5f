source constraints/environment.tcl
source constraints/func_mode.tcl
