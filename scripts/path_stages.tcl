proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {kind path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $kind $path"
  }
  return $path
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_line {kind name box} {
  return [list $kind $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

try {
  set output [setting STAGES_OUTPUT]
  set from [setting STAGES_FROM]
  set to [setting STAGES_TO]

  # DESIGN
  foreach lef [setting STAGES_LEFS] {
    read_lef [input_file lef $lef]
  }
  foreach liberty [setting STAGES_LIBERTY] {
    read_liberty [input_file liberty $liberty]
  }
  read_def [input_file def [setting STAGES_DEF]]
  set block [ord::get_db_block]
  set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # TIMING
  source [input_file rc [setting STAGES_LAYER_RC]]
  read_sdc [input_file sdc [setting STAGES_SDC]]
  set_propagated_clock [all_clocks]
  # STAGES_SPEF=placement times the path on the platform's wire RC, as the flow's repair before
  # routing sees it.
  if {[setting STAGES_SPEF] eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef [input_file spef [setting STAGES_SPEF]]
  }

  set launch [get_pins -quiet $from/CLK]
  set capture [get_pins -quiet $to/D]
  if {[llength $launch] != 1 || [llength $capture] != 1} {
    error "no register pins $from/CLK and $to/D in the layout"
  }
  set ends [find_timing_paths -from $launch -to $capture -path_delay max]
  if {[llength $ends] == 0} {
    error "no timed path from $from to $to"
  }
  # The slack is read before report_checks, which frees the path ends found here.
  set slack [format %.4f [get_property [lindex $ends 0] slack]]
  report_checks -from $launch -to $capture -path_delay max -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 4 > $output.rpt
  report_checks -to $capture -path_delay max -format end -digits 4 >> $output.rpt

  # GEOMETRY OF THE PATH
  # Every net of the report's data and clock pins, with the box of each of its pins
  set channel [open $output.rpt]
  set text [read $channel]
  close $channel
  set lines {}
  lappend lines [list die {*}[lrange [box_line die - [$block getDieArea]] 2 end]]
  lappend lines [list slack $slack]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {\s([^\s()]+)/([A-Z_0-9]+) \((\w+)\)\s*$} $line -> inst_name pin_name master]} {
      continue
    }
    # The layout keeps the escapes of the DEF in its names, and the report drops them.
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "instance $inst_name of the report is not in the layout"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend lines [concat [box_line inst [$inst getName] [$inst getBBox]] $master]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  foreach net $nets {
    lappend lines [list net [$net getName] [$net getSigType]]
    foreach iterm [$net getITerms] {
      set kind [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend lines [concat [box_line $kind $name [$iterm getBBox]] [$net getName] [[$inst getMaster] getName]]
    }
  }

  # SPARE CELLS
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend lines [concat [box_line spare [$inst getName] [$inst getBBox]] [[$inst getMaster] getName]]
    }
  }

  set channel [open $output.tsv w]
  foreach line $lines {
    puts $channel [join $line "\t"]
  }
  close $channel
  puts "path from $from to $to: [llength $nets] nets, slack $slack ns"
} on error message {
  puts stderr "Error: $message"
  exit 2
}
exit 0
