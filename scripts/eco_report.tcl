set report_lines {}

proc say {line} {
  lappend ::report_lines $line
  puts $line
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set status 0
try {
  set corner [setting ECO_CORNER]
  foreach liberty [setting ECO_LIBERTY] {
    read_liberty $liberty
  }
  read_db [setting ECO_DB]
  read_spef [setting ECO_SPEF]
  set ::clock_tree_built 1
  read_sdc [setting ECO_SDC]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  say "corner $corner, layout [setting ECO_DB], parasitics [setting ECO_SPEF]"

  # CHANGED NETS
  # Every net that the ECO rewired: its routed length, its loads, and the worst setup or hold
  # slack of the paths through it, at this corner.
  set nets {}
  foreach line [lrange [read_lines [setting ECO_CHANGES]] 1 end] {
    lassign $line inst pin old new
    foreach name [list $old $new] {
      if {$name ne "-"} {
        dict set nets $name 1
      }
    }
  }
  set check [expr {$corner eq "fast" ? "min" : "max"}]
  say [format "%-32s %9s %6s %9s" net "length um" loads "$check slack"]
  foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed net $name is not in the layout"
    }
    set length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {[$wire getLength] / double($dbu)}]
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set slack "-"
    set sta_net [get_nets -quiet [string map {\\ ""} $name]]
    if {$sta_net ne "" && ![string match spare_*_low* $name] && ![string match spare_*_high $name]} {
      set pins [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
      if {$pins ne ""} {
        set worst [get_property [lindex $pins 0] [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
        if {$worst ne "" && $worst < 1e20} {
          set slack [format %.3f $worst]
        }
      }
    }
    say [format "%-32s %9.1f %6d %9s" $name $length $loads $slack]
  }

  # FLAG REGISTER
  set flags {}
  foreach line [lrange [read_lines [setting ECO_USED]] 1 end] {
    lassign $line inst master pin old new
    if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
      lappend flags $inst $new
    }
  }
  foreach {flag leaf} $flags {
    set sinks [llength [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == input"]]
    say "register $flag, clock leaf $leaf with $sinks sinks"
    foreach pin {D SCD} {
      set path [find_timing_paths -to [get_pins $flag/$pin] -path_delay $check]
      if {$path ne ""} {
        say [format "  %-4s %s slack %.3f" $pin $check [get_property $path slack]]
      }
    }
    set path [find_timing_paths -from [get_pins $flag/CLK] -path_delay $check]
    if {$path ne ""} {
      say [format "  from Q %s slack %.3f, to [get_full_name [get_property $path endpoint]]" $check [get_property $path slack]]
    }
  }

  # TIE NETS OF THE USED CLUSTERS
  set clusters {}
  foreach line [lrange [read_lines [setting ECO_USED]] 1 end] {
    if {[regexp {^spare_(x\d+y\d+)_} $line -> cluster]} {
      dict set clusters $cluster 1
    }
  }
  foreach cluster [lsort [dict keys $clusters]] {
    set counts {}
    foreach tie {low0 low1 low2 high} {
      set net [$block findNet spare_${cluster}_$tie]
      lappend counts "$tie [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]"
    }
    say "cluster $cluster tie loads: [join $counts {, }]"
  }

  # CHAINS
  set lengths {}
  foreach line [read_lines [setting ECO_CHAINS]] {
    dict incr lengths [lindex [split $line] 0]
  }
  set values [dict values $lengths]
  say "chains [join [lmap {chain count} $lengths {string cat $chain: $count}] { }], spread [format %.2f [expr {100.0 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) / [tcl::mathfunc::min {*}$values]}]]%"

  # ANTENNAS
  # The largest partial and cumulative gate-area ratio of each changed net over its layers, from
  # the checker's own report, and the checker's verdict on the whole layout.
  if {$corner ne "fast"} {
    say [format "%-32s %9s %9s" net partial cumulative]
    set scratch [file rootname [setting ECO_REPORT]].antenna.rpt
    foreach name [lsort [dict keys $nets]] {
      if {[string match spare_*_low* $name] || [string match spare_*_high $name]} {
        continue
      }
      file delete $scratch
      check_antennas -net [string map {\\ ""} $name] -verbose -report_file $scratch
      if {![file exists $scratch]} {
        error "the antenna checker wrote no report for $name"
      }
      set text [join [read_lines $scratch] \n]
      set partial 0.0
      set cumulative 0.0
      foreach {- value} [regexp -all -inline {Partial area ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \(Gate area\)} $text] {
        set partial [expr {max($partial, $value)}]
      }
      foreach {- value} [regexp -all -inline {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \(Cumulative area\)} $text] {
        set cumulative [expr {max($cumulative, $value)}]
      }
      say [format "%-32s %9.2f %9.2f" $name $partial $cumulative]
    }
    file delete $scratch
    set violations [check_antennas]
    say "antenna violations $violations"
  }
} on error message {
  say "error: $message"
  set status 2
}

set file [open [setting ECO_REPORT] w]
puts $file [join $report_lines \n]
close $file
exit $status
