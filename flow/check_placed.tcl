set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The flow's SDC is read again with each object query counting its empty
# answers. The stage's own SDC cannot show them, because write_sdc drops
# what matched nothing.
set ::sdc_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::sdc_check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set objects [uplevel 1 [list ::sdc_check_QUERY {*}$args]]
    if {[llength $objects] == 0 && "-quiet" ni $args} {
      lappend ::sdc_misses "QUERY $args"
    }
    return $objects
  }]
}
set read_failed [catch {read_sdc $::env(FLOW_SDC_FILE)} read_error]
foreach query $queries {
  rename ::$query {}
  rename ::sdc_check_$query ::$query
}
if {$read_failed} {
  lappend failures "the SDC $::env(FLOW_SDC_FILE) could not be read again: $read_error"
}
foreach miss $::sdc_misses {
  lappend failures "SDC query matches nothing: $miss"
}

# UNCONSTRAINED ENDPOINTS
set endpoint_report $::env(REPORTS_DIR)/3_unconstrained_endpoints.rpt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set report [open $endpoint_report]
set unconstrained [lsearch -all -inline -regexp [split [read $report] "\n"] {^\s+\S}]
close $report
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [string trim [lindex $unconstrained 0]] (see $endpoint_report)"
}

# MACROS
set core [ord::get_db_core]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient], not R0 or MX"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLY PINS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins on no net, such as $example"
}
# The cells are not on rows yet, so the grid and macro pins are checked as
# at the floorplan, and the cells only for a net on every supply pin.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/3_power_grid_$net.rpt} grid_error]} {
    lappend failures "check_power_grid on $net: $grid_error"
  }
}

# VERDICT
foreach failure $failures {
  utl::warn FLW 940 $failure
}
if {[llength $failures] > 0} {
  utl::error FLW 941 "Placed design fails [llength $failures] checks."
}
utl::info FLW 942 "Placed design passes the constraint, macro and supply checks."
