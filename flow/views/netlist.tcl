read_db $::env(VIEWS_DB)

# Fill cells have no signal pins and stay out of the netlists.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals]} {
      lappend fillers [$master getName]
    }
  }
}

if {$::env(VIEWS_SUPPLIES)} {
  write_verilog -include_pwr_gnd -remove_cells $fillers $::env(VIEWS_OUT)
} else {
  write_verilog -remove_cells $fillers $::env(VIEWS_OUT)
}
