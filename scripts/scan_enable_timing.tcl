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
  if {[info exists ::env(SCAN_ENABLE_REPORT)] && $::env(SCAN_ENABLE_REPORT) ne ""} {
    file mkdir [file dirname $::env(SCAN_ENABLE_REPORT)]
    set channel [open $::env(SCAN_ENABLE_REPORT) w]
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

proc number {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    error "$name must be a number, not $value"
  }
  return $value
}

proc input_file {kind path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $kind $path"
  }
  say [format "input %-8s %s" $kind [file normalize $path]]
  return $path
}

# Latest and earliest arrival at a pin from one start point, as a dict keyed by {edge analysis},
# with edge the transition at the start point. Delays leave out the start's own arrival, and
# clock arrivals keep it, so a falling edge of core_clk reads 4.255 ns plus its latency.
proc arrivals_from {pin source {kind delay}} {
  set found [dict create]
  foreach vertex [$pin vertices] {
    foreach analysis {max min} {
      foreach transition {rise fall} {
        set iterator [$vertex path_iterator $transition $analysis]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set start [$path start_path]
          if {[get_full_name [$start pin]] ne $source} {
            continue
          }
          set edge [expr {[$start edge] eq "^" ? "rise" : "fall"}]
          set value [get_property $path arrival]
          if {$kind eq "delay"} {
            set value [expr {$value - [get_property $start arrival]}]
          }
          set key [list $edge $analysis]
          if {![dict exists $found $key]
              || ($analysis eq "max" && $value > [dict get $found $key])
              || ($analysis eq "min" && $value < [dict get $found $key])} {
            dict set found $key $value
          }
        }
        $iterator finish
      }
    }
  }
  return $found
}

# Largest setup and hold of the checks from a clock pin to a data pin, over both data transitions.
proc check_values {pin} {
  set values [dict create setup {} hold {}]
  foreach vertex [$pin vertices] {
    set iterator [$vertex in_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      set role [$edge role]
      if {$role ni {setup hold}} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        foreach value [$edge arc_delay_strings $arc 0 4] {
          dict lappend values $role $value
        }
      }
    }
    $iterator finish
  }
  foreach role {setup hold} {
    if {[dict get $values $role] eq ""} {
      error "[get_full_name $pin] has no $role check"
    }
    dict set values $role [tcl::mathfunc::max {*}[dict get $values $role]]
  }
  return $values
}

proc is_repeater {cell} {
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  return [expr {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
}

proc output_net {cell} {
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    return ""
  }
  return [get_nets -quiet -of_objects $output]
}

try {
  set corner [setting SCAN_ENABLE_CORNER]
  set port [setting SCAN_ENABLE_PORT]
  set mux_name [setting SCAN_ENABLE_CLOCK_MUX]
  set max_unannotated [number SCAN_ENABLE_MAX_UNANNOTATED]
  file mkdir [file dirname [setting SCAN_ENABLE_REPORT]]
  say "corner $corner"

  # LAYOUT AND LIBRARIES
  foreach lef [setting SCAN_ENABLE_LEFS] {
    read_lef [input_file lef $lef]
  }
  foreach liberty [setting SCAN_ENABLE_LIBERTY] {
    read_liberty [input_file liberty $liberty]
  }
  read_def [input_file def [setting SCAN_ENABLE_DEF]]
  set used [dict create]
  if {[info exists ::env(SCAN_ENABLE_SPARE_USED)] && $::env(SCAN_ENABLE_SPARE_USED) ne ""} {
    set used [read_used_spares [input_file used $::env(SCAN_ENABLE_SPARE_USED)]]
  }

  # PARASITICS
  read_spef [input_file spef [setting SCAN_ENABLE_SPEF]]
  say "parasitics read from the SPEF above, as written for this corner"

  # CONSTRAINTS
  read_sdc [input_file sdc [setting SCAN_ENABLE_SDC]]
  set scan_enable [get_ports -quiet $port]
  if {$scan_enable eq ""} {
    error "no port $port"
  }
  # The mode constraints hold scan_en by case analysis. It is freed here so that its tree is
  # timed, and the core clock mux then passes both clocks to the core tree.
  unset_case_analysis $scan_enable
  set_input_delay 0.0 -clock test_clk $scan_enable
  set_propagated_clock [all_clocks]
  say "constraints with $port freed from case analysis, clocks propagated, derates of the SDC"

  # WINDOW
  # Times are at the block's pins, from the last shift edge of test_clk. Each scan_en change
  # reaches the pin within the input budget after a tester cycle's edge, counted from the mean
  # test_clk arrival at the scan flops. The capture pulse follows the launch by one core_clk
  # period of the constraints.
  set input_min [number SCAN_ENABLE_INPUT_MIN]
  set input_max [number SCAN_ENABLE_INPUT_MAX]
  set fall_cycle [number SCAN_ENABLE_FALL_NS]
  set launch [number SCAN_ENABLE_LAUNCH_NS]
  set core_period [get_property [get_clocks core_clk] period]
  set test_period [get_property [get_clocks test_clk] period]
  set capture [expr {$launch + $core_period}]
  set test_capture [number SCAN_ENABLE_TEST_CAPTURE_NS]
  set rise_cycle [number SCAN_ENABLE_RISE_NS]
  set next_shift [number SCAN_ENABLE_NEXT_SHIFT_NS]
  set setup_margin [number SCAN_ENABLE_SETUP_MARGIN]
  set hold_margin [number SCAN_ENABLE_HOLD_MARGIN]
  say ""
  say "window, ns at the block's pins from the last shift edge"
  say [format "  %8.3f  last shift edge, test_clk" 0.0]
  say [format "  %8.3f  scan_en falls, %.1f to %.1f ns after this tester cycle's edge" $fall_cycle $input_min $input_max]
  say [format "  %8.3f  launch pulse, core_clk, and first test_clk pulse with scan_en low" $launch]
  say [format "  %8.3f  capture pulse, core_clk" $capture]
  say [format "  %8.3f  second test_clk pulse with scan_en low, capture of the test_clk registers" $test_capture]
  say [format "  %8.3f  scan_en rises, %.1f to %.1f ns after this tester cycle's edge" $rise_cycle $input_min $input_max]
  say [format "  %8.3f  first shift edge of the next pattern" $next_shift]
  say [format "  test_clk period %.2f ns, core_clk period %.2f ns, from the constraints" $test_period $core_period]
  say "  margins beyond each pin's Liberty setup and hold: setup $setup_margin ns, hold $hold_margin ns"
  say ""


  # TREE
  # Buffers and inverters are followed from the port. Every other load must be a scan enable
  # pin or the gate that drives the core clock mux's select.
  set mux_select [get_pins -quiet $mux_name/S]
  if {$mux_select eq ""} {
    error "no clock mux select $mux_name/S"
  }
  set select_gate ""
  set net [get_nets -of_objects $mux_select]
  while {$select_gate eq ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "the select of $mux_name has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    if {[is_repeater $cell]} {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      set select_gate [get_full_name $cell]
    }
  }

  set tree_nets {}
  set repeaters 0
  set enable_pins [dict create]
  set others {}
  set select_reached 0
  set port_net [get_nets -quiet $port]
  if {$port_net eq ""} {
    error "no net $port at the port"
  }
  set pending [list $port_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend tree_nets [get_full_name $net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[is_repeater $cell]} {
        incr repeaters
        set next [output_net $cell]
        if {$next ne ""} {
          lappend pending $next
        }
      } elseif {[get_property $load lib_pin_name] eq "SCE"} {
        dict set enable_pins [get_full_name $load] $load
      } elseif {[get_full_name $cell] eq $select_gate} {
        set select_reached 1
      } else {
        lappend others [get_full_name $load]
      }
    }
  }
  # A spare register's enable is held low by a tie cell until an ECO stitches it in. One that the
  # used-spare list names is timed like any chained flop.
  set all_enable_pins {}
  set spare_pins 0
  set used_pins 0
  foreach pin [get_pins -hierarchical */SCE] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $used [get_full_name $cell]]} {
      incr used_pins
    } elseif {[string match spare_* [get_full_name $cell]]} {
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match sg13g2_tielo [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr spare_pins
        continue
      }
    }
    lappend all_enable_pins $pin
  }
  set outside {}
  foreach pin $all_enable_pins {
    if {![dict exists $enable_pins [get_full_name $pin]]} {
      lappend outside [get_full_name $pin]
    }
  }
  say "spare register enable pins held low by a tie cell $spare_pins"
  if {[dict size $used] > 0} {
    say "used spares listed [dict size $used], enable pins among them $used_pins, timed as scan enable pins"
  }
  say "tree of $port: [llength $tree_nets] nets, $repeaters buffers and inverters, [dict size $enable_pins] scan enable pins, select gate $select_gate [expr {$select_reached ? "reached" : "NOT reached"}]"
  say "scan enable pins in the design [llength $all_enable_pins], not reached from $port [llength $outside], other loads [llength $others]"
  foreach name [lrange $outside 0 9] {
    say "  not reached  $name"
  }
  foreach name [lrange $others 0 9] {
    say "  other load   $name"
  }

  # ANNOTATION
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  set tree_unannotated {}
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
      if {[get_full_name $net] in $tree_nets} {
        lappend tree_unannotated $name
      }
    }
    incr unannotated
  }
  say "unannotated drivers $unannotated, in the tree of $port [llength $tree_unannotated]"
  if {$unannotated > $max_unannotated || [llength $tree_unannotated] > 0} {
    say "error: parasitics do not cover the layout"
    finish ERROR 2
  }

  sta::find_timing

  # ARRIVALS
  # Each scan enable pin is judged against the clock pin of its own cell.
  set timed {}
  set unclocked {}
  set untimed {}
  foreach pin $all_enable_pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set delay [arrivals_from $pin [get_full_name $scan_enable]]
    if {[dict size $delay] != 4} {
      lappend untimed $name
      continue
    }
    set test [arrivals_from $clock_pin test_clk]
    if {![dict exists $test {rise max}] || ![dict exists $test {rise min}]} {
      lappend unclocked $name
      continue
    }
    set core [arrivals_from $clock_pin core_clk]
    set kind [expr {[string match *lgcp* [get_property $cell ref_name]] ? "gate" : "flop"}]
    lappend timed [list $name $kind $delay $core $test [check_values $pin]]
  }
  if {[llength $timed] == 0} {
    say "error: no scan enable pin is timed"
    finish ERROR 2
  }

  # REFERENCE
  # The input budget counts from the mean test_clk arrival at the scan flops, as in the shift
  # constraints.
  set sum 0.0
  foreach entry $timed {
    set sum [expr {$sum + [dict get [lindex $entry 4] {rise max}]}]
  }
  set mean [expr {$sum / [llength $timed]}]
  say [format "mean test_clk arrival at %d scan flops and gates %.3f ns" [llength $timed] $mean]
  set fall_early [expr {$fall_cycle + $mean + $input_min}]
  set fall_late [expr {$fall_cycle + $mean + $input_max}]
  set rise_early [expr {$rise_cycle + $mean + $input_min}]
  set rise_late [expr {$rise_cycle + $mean + $input_max}]
  say [format "scan_en at the pin: falls %.3f to %.3f ns, rises %.3f to %.3f ns" $fall_early $fall_late $rise_early $rise_late]

  # PINS
  # A cell that core_clk reaches takes the launch and capture pulses, and the others take the
  # two test_clk pulses.
  set rows {}
  set checks {after_shift before_launch after_capture before_shift}
  foreach check $checks {
    set worst($check) ""
  }
  foreach entry $timed {
    lassign $entry name kind delay core test limits
    set setup [expr {[dict get $limits setup] + $setup_margin}]
    set hold [expr {[dict get $limits hold] + $hold_margin}]
    if {[dict exists $core {rise max}] && [dict exists $core {rise min}]} {
      set tree core
      set capture_early [dict get $core {rise min}]
      set capture_late [dict get $core {rise max}]
      set last_pulse $capture
    } else {
      set tree test
      set capture_early [dict get $test {rise min}]
      set capture_late [dict get $test {rise max}]
      set last_pulse $test_capture
    }
    set slack(after_shift) [expr {$fall_early + [dict get $delay {fall min}] - ([dict get $test {rise max}] + $hold)}]
    set slack(before_launch) [expr {$launch + $capture_early - ($fall_late + [dict get $delay {fall max}] + $setup)}]
    set slack(after_capture) [expr {$rise_early + [dict get $delay {rise min}] - ($last_pulse + $capture_late + $hold)}]
    set slack(before_shift) [expr {$next_shift + [dict get $test {rise min}] - ($rise_late + [dict get $delay {rise max}] + $setup)}]
    set least ""
    foreach check $checks {
      if {$worst($check) eq "" || $slack($check) < [lindex $worst($check) 0]} {
        set worst($check) [list $slack($check) $name]
      }
      if {$least eq "" || $slack($check) < $least} {
        set least $slack($check)
      }
    }
    lappend rows [list $name $kind $tree [dict get $delay {fall max}] [dict get $delay {fall min}] \
      [dict get $delay {rise max}] [dict get $delay {rise min}] $capture_early $capture_late \
      [dict get $test {rise min}] [dict get $test {rise max}] $least]
  }

  # CLOCK MUX SELECT
  # The select may change only while both clocks are low at the mux, after the last shift pulse
  # and before the launch pulse, and after the capture pulse and before the next shift pulse.
  set select_delay [arrivals_from $mux_select [get_full_name $scan_enable]]
  set core_input [arrivals_from [get_pins $mux_name/A0] core_clk clock]
  set test_input [arrivals_from [get_pins $mux_name/A1] test_clk clock]
  set missing {}
  foreach {label found} [list "$port at the select" $select_delay "core_clk at A0" $core_input "test_clk at A1" $test_input] {
    if {[dict size $found] != 4} {
      lappend missing $label
    }
  }
  if {[llength $missing] > 0} {
    say "error: the clock mux is not timed: no [join $missing {, }]"
    finish ERROR 2
  }
  set select(after_shift) [expr {$fall_early + [dict get $select_delay {fall min}] - ([dict get $test_input {fall max}] + $hold_margin)}]
  set select(before_launch) [expr {$launch + [dict get $core_input {rise min}] - ($fall_late + [dict get $select_delay {fall max}] + $setup_margin)}]
  set select(after_capture) [expr {$rise_early + [dict get $select_delay {rise min}] - ($capture + [dict get $core_input {fall max}] + $hold_margin)}]
  set select(before_shift) [expr {$next_shift + [dict get $test_input {rise min}] - ($rise_late + [dict get $select_delay {rise max}] + $setup_margin)}]

  # SUMMARY
  set failed 0
  set names {
    after_shift   "falls after the last shift edge (hold)"
    before_launch "low before the launch pulse (setup)"
    after_capture "rises after the capture pulse (hold)"
    before_shift  "high before the next shift edge (setup)"
  }
  say ""
  say [format "%-58s %6s %9s  %-7s %s" check pins worst_ns verdict "worst pin"]
  foreach check $checks {
    set verdict pass
    if {[lindex $worst($check) 0] < 0} {
      set verdict FAIL
      set failed 1
    }
    say [format "%-58s %6d %9.3f  %-7s %s" "scan enable pins, [dict get $names $check]" [llength $rows] \
      [lindex $worst($check) 0] $verdict [lindex $worst($check) 1]]
  }
  foreach check $checks {
    set verdict pass
    if {$select($check) < 0} {
      set verdict FAIL
      set failed 1
    }
    say [format "%-58s %6d %9.3f  %-7s %s" "clock mux select, [dict get $names $check]" 1 $select($check) $verdict $mux_name/S]
  }

  # FIGURES
  set latest_fall [lindex [lsort -real -index 3 $rows] end]
  set latest_rise [lindex [lsort -real -index 5 $rows] end]
  set earliest_fall [lindex [lsort -real -index 4 $rows] 0]
  set earliest_rise [lindex [lsort -real -index 6 $rows] 0]
  set least_slack [lindex [lsort -real -index 11 $rows] 0]
  say ""
  say [format "scan_en tree delay, fall: latest %.3f ns (%s), earliest %.3f ns" [lindex $latest_fall 3] [lindex $latest_fall 0] [lindex $earliest_fall 4]]
  say [format "scan_en tree delay, rise: latest %.3f ns (%s), earliest %.3f ns" [lindex $latest_rise 5] [lindex $latest_rise 0] [lindex $earliest_rise 6]]
  say [format "clock mux select delay: fall %.3f to %.3f ns, rise %.3f to %.3f ns" \
    [dict get $select_delay {fall min}] [dict get $select_delay {fall max}] [dict get $select_delay {rise min}] [dict get $select_delay {rise max}]]
  say [format "worst slack of any scan enable pin %.3f ns (%s)" [lindex $least_slack 11] [lindex $least_slack 0]]
  say "scan enable pins without a scan_en arrival [llength $untimed], without a test_clk arrival [llength $unclocked]"
  foreach name [lrange $untimed 0 9] {
    say "  no scan_en  $name"
  }
  foreach name [lrange $unclocked 0 9] {
    say "  no clock    $name"
  }
  if {[llength $untimed] > 0 || [llength $unclocked] > 0 || [llength $outside] > 0 || [llength $others] > 0 || !$select_reached} {
    set failed 1
  }

  # TABLE
  say ""
  say "Delays are from the $port pin, in ns. Clock columns give the earliest and latest rising-edge"
  say "arrival at the cell's clock pin, of core_clk on the core tree and of test_clk on the rest, and"
  say "then of test_clk alone. Slack is the least of the pin's four checks."
  say [format "%-70s %-4s %-4s %7s %7s %7s %7s %7s %7s %7s %7s %8s" \
    pin kind tree fall_max fall_min rise_max rise_min clk_min clk_max test_min test_max slack]
  foreach row [lsort -index 0 $rows] {
    say [format "%-70s %-4s %-4s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8.3f" {*}$row]
  }
  say ""

  if {$failed} {
    finish FAIL 1
  }
  finish PASS 0
} on error message {
  say "error: $message"
  finish ERROR 2
}
