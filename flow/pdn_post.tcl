source [file join [file dirname [info script]] supply_pins.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
