set report_lines {}
set start_time [clock seconds]
source [file join [file dirname [info script]] used_spares.tcl]

proc say {line} {
  lappend ::report_lines $line
  puts $line
}

proc finish {verdict status} {
  say "runtime [expr {[clock seconds] - $::start_time}] s"
  say "verdict $verdict"
  if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CLOCK_REPORT)]
    set channel [open $::env(CLOCK_REPORT) w]
    puts $channel [join $::report_lines "\n"]
    close $channel
  }
  exit $status
}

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
  say [format "input %-8s %s" $kind [file normalize $path]]
  return $path
}

# Walking back from a pin through buffers and inverters, give the first cell of the tree that is
# neither, such as a clock gate or a clock mux, or the clock port.
proc tree_logic {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return "(unconnected)"
  }
  set net_name [get_full_name $net]
  if {[dict exists $::logic_of_net $net_name]} {
    return [dict get $::logic_of_net $net_name]
  }
  set logic "(undriven)"
  set port [get_ports -quiet -of_objects $net]
  if {$port ne ""} {
    set logic "port [get_full_name [lindex $port 0]]"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      set logic [tree_logic [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    } else {
      set logic [get_full_name $cell]
    }
  }
  dict set ::logic_of_net $net_name $logic
  return $logic
}

try {
  set corner [setting CLOCK_CORNER]
  set max_insertion [setting CLOCK_MAX_INSERTION]
  set max_skew [setting CLOCK_MAX_SKEW]
  set max_unannotated [setting CLOCK_MAX_UNANNOTATED]
  set clock_names [setting CLOCK_NAMES]
  file mkdir [file dirname [setting CLOCK_REPORT]]
  say "corner $corner"
  say "limits insertion $max_insertion ns, skew $max_skew ns, unannotated nets $max_unannotated"

  # LAYOUT AND LIBRARIES
  foreach lef [setting CLOCK_LEFS] {
    read_lef [input_file lef $lef]
  }
  foreach liberty [setting CLOCK_LIBERTY] {
    read_liberty [input_file liberty $liberty]
  }
  read_def [input_file def [setting CLOCK_DEF]]
  set used [dict create]
  if {[info exists ::env(CLOCK_SPARE_USED)] && $::env(CLOCK_SPARE_USED) ne ""} {
    set used [read_used_spares [input_file used $::env(CLOCK_SPARE_USED)]]
  }

  # PARASITICS
  # The platform has one set of nominal extraction rules, so capacitance is scaled to the corner
  # as sign-off scales it, and resistance is kept.
  # A layout before routing can only be judged on wires estimated from placement.
  set parasitics [setting CLOCK_PARASITICS]
  switch $parasitics {
    extract {
      set cap_factor [setting CLOCK_CAP_FACTOR]
      define_process_corner -ext_model_index 0 nominal
      extract_parasitics -ext_model_file [input_file rcx [setting CLOCK_RCX_RULES]]
      adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
      set spef [file rootname $::env(CLOCK_REPORT)].spef
      write_spef $spef
      if {![file exists $spef]} {
        error "extraction wrote no SPEF, and a DEF before routing needs CLOCK_PARASITICS=placement"
      }
      say "parasitics extracted in this run from the DEF, capacitance scaled by $cap_factor, written to [file normalize $spef]"
      read_spef [input_file spef $spef]
    }
    spef {
      say "parasitics read from a SPEF written elsewhere"
      read_spef [input_file spef [setting CLOCK_SPEF]]
    }
    placement {
      source [input_file rc [setting CLOCK_LAYER_RC]]
      estimate_parasitics -placement
      say "parasitics estimated from placement with nominal layer RC, not a sign-off figure"
    }
    default {
      error "CLOCK_PARASITICS must be extract, spef or placement, not $parasitics"
    }
  }

  # CONSTRAINTS
  read_sdc [input_file sdc [setting CLOCK_SDC]]
  set_propagated_clock [all_clocks]
  say "clocks propagated, latencies from late arrivals with the derates of the SDC"

  # ANNOTATION
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  # A driver whose net has no load, such as the dummy loads of the tree builder, has nothing to annotate.
  set unannotated {}
  set clock_unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ [^ ]} $line]} {
      continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
        continue
      }
      if {[get_property $pin clocks] ne ""} {
        lappend clock_unannotated $name
        continue
      }
    }
    lappend unannotated $name
  }
  say "unannotated drivers [expr {[llength $unannotated] + [llength $clock_unannotated]}], on clock nets [llength $clock_unannotated]"
  foreach name [lrange [concat $clock_unannotated $unannotated] 0 9] {
    say "  unannotated $name"
  }
  if {[llength $unannotated] + [llength $clock_unannotated] > $max_unannotated || [llength $clock_unannotated] > 0} {
    say "error: parasitics do not cover the layout"
    finish ERROR 2
  }

  # SINKS
  # Macro clock pins carry timing checks but are not registers, so every pin with a check on its clock counts.
  set sinks [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macro" : "flop"}]
    dict set sinks [get_full_name $pin] [list $pin $kind]
  }
  foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin latch]
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]]} {
      dict set sinks [get_full_name $pin] [list $pin flop]
    }
  }

  # A spare register keeps its clock pin on a tie cell until an ECO uses it, so it is no sink.
  # One that is named spare_ but has any other clock driver stays a sink, and one that the ECO's
  # used-spare list names must be a sink.
  set spares 0
  set used_sinks 0
  set used_tied {}
  dict for {name sink} $sinks {
    lassign $sink pin kind
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$kind ne "flop" || ![string match spare_* $cell]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set drivers {}
    if {$net ne ""} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    set tied [expr {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]}]
    if {[dict exists $used $cell]} {
      incr used_sinks
      if {$tied} {
        lappend used_tied $name
        set sinks [dict remove $sinks $name]
      }
    } elseif {$tied} {
      set sinks [dict remove $sinks $name]
      incr spares
    }
  }
  say "sinks [dict size $sinks], besides $spares spare registers with a tied clock pin"
  if {[dict size $used] > 0} {
    say "used spares listed [dict size $used], registers among them $used_sinks, with a tied clock pin [llength $used_tied]"
  }
  if {[dict size $sinks] == 0} {
    say "error: no clock sinks in the layout"
    finish ERROR 2
  }

  # MACROS
  set macros [dict create]
  foreach property {is_macro is_memory} {
    foreach cell [get_cells -hierarchical -quiet * -filter "$property == 1"] {
      dict set macros [get_full_name $cell] 0
    }
  }
  dict for {name sink} $sinks {
    if {[lindex $sink 1] eq "macro"} {
      dict set macros [get_full_name [get_cells -of_objects [lindex $sink 0]]] 1
    }
  }
  set unclocked_macros [dict keys [dict filter $macros value 0]]
  say "macros [dict size $macros], without a clock sink [llength $unclocked_macros]"
  if {[llength $unclocked_macros] > 0} {
    say "error: no clock check on [join $unclocked_macros {, }]"
    finish ERROR 2
  }

  # LATENCY
  # Each clock path at a sink is traced back to its source, which gives the clock and the edge
  # that launched it. A sink behind an inverter sees the falling edge as a rising transition.
  set clock_of_source [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of_source [get_full_name $source] [get_property $clock name]
    }
  }
  sta::find_timing
  set latency [dict create]
  set logic_of_net [dict create]
  set unclocked {}
  set ambiguous {}
  dict for {name sink} $sinks {
    lassign $sink pin kind
    set found [dict create]
    foreach vertex [$pin vertices] {
      foreach analysis {max min} {
        foreach transition {rise fall} {
          set iterator [$vertex path_iterator $transition $analysis]
          while {[$iterator has_next]} {
            set path [$iterator next]
            set start [$path start_path]
            set source [get_full_name [$start pin]]
            if {![dict exists $clock_of_source $source]} {
              continue
            }
            set clock [dict get $clock_of_source $source]
            set edge [expr {[$start edge] eq "^" ? "rise" : "fall"}]
            set value [expr {[get_property $path arrival] - [get_property $start arrival]}]
            if {![dict exists $found $clock $edge $analysis]
                || ($analysis eq "max" && $value > [dict get $found $clock $edge $analysis])
                || ($analysis eq "min" && $value < [dict get $found $clock $edge $analysis])} {
              dict set found $clock $edge $analysis $value
            }
          }
          $iterator finish
        }
      }
    }
    if {[dict size $found] == 0} {
      lappend unclocked $name
      continue
    }
    if {[dict size $found] > 1} {
      lappend ambiguous $name
      continue
    }
    set clock [lindex [dict keys $found] 0]
    set entry [list $name $kind [tree_logic $pin]]
    foreach edge {rise fall} {
      foreach analysis {max min} {
        if {![dict exists $found $clock $edge $analysis]} {
          error "$name sees no $edge edge of $clock in the $analysis analysis"
        }
        lappend entry [dict get $found $clock $edge $analysis]
      }
    }
    dict lappend latency $clock $entry
  }

  # CLOCKS
  set failed 0
  set broken 0
  say ""
  say [format "%-10s %-5s %6s %6s %6s %6s %8s %8s %8s  %-16s %8s %8s" \
    clock edge sinks flops latches macros min_ns max_ns skew_ns verdict early_ns ocv_skew]
  foreach clock $clock_names {
    if {![dict exists $latency $clock]} {
      say [format "%-10s %-5s %6d  no sinks or not defined in the SDC" $clock - 0]
      set broken 1
      continue
    }
    set entries [dict get $latency $clock]
    set counts [dict create flop 0 latch 0 macro 0]
    foreach entry $entries {
      dict incr counts [lindex $entry 1]
    }
    foreach edge {rise fall} late {3 5} early {4 6} {
      set ordered [lsort -real -index $late $entries]
      set earliest [lindex $ordered 0 $late]
      set latest [lindex $ordered end $late]
      set skew [expr {$latest - $earliest}]
      set early_earliest [lindex [lsort -real -index $early $entries] 0 $early]
      set verdict pass
      if {$latest > $max_insertion} {
        set verdict "FAIL insertion"
        set failed 1
      }
      if {$skew > $max_skew} {
        set verdict [expr {$verdict eq "pass" ? "FAIL skew" : "$verdict, skew"}]
        set failed 1
      }
      say [format "%-10s %-5s %6d %6d %6d %6d %8.3f %8.3f %8.3f  %-16s %8.3f %8.3f" $clock $edge [llength $entries] \
        [dict get $counts flop] [dict get $counts latch] [dict get $counts macro] $earliest $latest $skew $verdict \
        $early_earliest [expr {$latest - $early_earliest}]]
      dict set ordered_by $clock $edge $ordered
    }
  }
  say "Skew is the spread of the sinks' arrivals at this corner (skew_ns), and it is judged. The last"
  say "column takes the earliest sink from the early analysis, so it adds the SDC's derate spread, as"
  say "a timer does on a hold path, and is given without a verdict. Timing sign-off judges that case."

  # TREE LOGIC
  say ""
  say "sinks by the nearest gate, mux or port above them (rise edge)"
  foreach clock $clock_names {
    if {![dict exists $latency $clock]} {
      continue
    }
    set groups [dict create]
    foreach entry [dict get $latency $clock] {
      dict lappend groups [lindex $entry 2] [lindex $entry 3]
    }
    dict for {logic values} $groups {
      set values [lsort -real $values]
      say [format "  %-10s %-55s %6d sinks %8.3f to %8.3f ns" $clock $logic [llength $values] \
        [lindex $values 0] [lindex $values end]]
    }
  }

  # WORST SINKS
  say ""
  say "latest and earliest sinks (rise edge)"
  foreach clock $clock_names {
    if {![dict exists $latency $clock]} {
      continue
    }
    set ordered [dict get $ordered_by $clock rise]
    foreach entry [lreverse [lrange $ordered end-4 end]] {
      say [format "  %-10s latest   %8.3f  %-6s %s" $clock [lindex $entry 3] [lindex $entry 1] [lindex $entry 0]]
    }
    foreach entry [lrange $ordered 0 4] {
      say [format "  %-10s earliest %8.3f  %-6s %s" $clock [lindex $entry 3] [lindex $entry 1] [lindex $entry 0]]
    }
  }

  # UNTIMED SINKS
  # A sink that no clock reaches, or that two clocks reach in one mode, would hide a cut or an
  # unresolved clock mux from the figures above.
  say ""
  set others [dict keys [dict remove $latency {*}$clock_names]]
  foreach clock $others {
    say "sinks of $clock, which is not checked: [llength [dict get $latency $clock]]"
  }
  say "sinks without a clock [llength $unclocked], with more than one clock [llength $ambiguous]"
  foreach name [lrange $unclocked 0 9] {
    say "  no clock   $name"
  }
  foreach name [lrange $ambiguous 0 9] {
    say "  two clocks $name"
  }
  foreach name [lrange $used_tied 0 9] {
    say "  tied clock $name, a used spare"
  }
  if {[llength $unclocked] > 0 || [llength $ambiguous] > 0 || [llength $used_tied] > 0} {
    set failed 1
  }

  if {$broken} {
    finish ERROR 2
  }
  if {$failed} {
    finish FAIL 1
  }
  finish PASS 0
} on error message {
  say "error: $message"
  finish ERROR 2
}
