proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

if {[catch {
  set activity_file [input_file [setting PEAK_IR_ACTIVITY]]
  set power_file [setting PEAK_IR_POWER]
  file delete -force $power_file

  # DESIGN
  foreach liberty [setting PEAK_IR_LIBERTY] {
    read_liberty [input_file $liberty]
  }
  read_db [input_file [setting PEAK_IR_ODB]]
  set spef [input_file [setting PEAK_IR_SPEF]]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  source [input_file [setting PEAK_IR_SDC]]

  # ACTIVITY
  # Every pin of a net takes the net's toggle density and duty in the window.
  set channel [open $activity_file]
  if {[gets $channel line] < 0 || ![regexp {^# ([0-9.]+) ([0-9.]+)$} $line -> from_ns to_ns] || $to_ns <= $from_ns} {
    error "$activity_file: no window on its first line"
  }
  set length_ns [expr {$to_ns - $from_ns}]
  set nets 0
  set absent {}
  set densities [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]} {
      error "$activity_file: cannot read the line '$line'"
    }
    lassign $fields name toggles duty
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      lappend absent $name
      continue
    }
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      lappend pins [$iterator next]
    }
    $iterator finish
    set density [expr {$toggles / $length_ns}]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    dict set densities $name $density
    incr nets
  }
  close $channel
  if {[llength $absent] > 0} {
    error "[llength $absent] nets of $activity_file are not in the layout, such as [lindex $absent 0]"
  }

  # Every connected signal pin of a cell with a Liberty view must have been set. The analysis
  # keeps a clock's own activity on some clock nets whatever is set there. That must be the dump's,
  # except on the trees of ring_clk and test_clk, whose clock differs from the dump by an edge or
  # two over a short window, a few uW.
  set free_clocks [setting PEAK_IR_FREE_CLOCKS]
  set unset {}
  set checked 0
  set clocked 0
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr checked
      lassign [get_property $pin activity] density duty origin
      if {$origin eq "user"} continue
      set name [get_full_name [$pin net]]
      if {$origin eq "clock" && [dict exists $densities $name]
          && abs($density * 1e-9 - [dict get $densities $name]) <= 0.01 * [dict get $densities $name]} {
        incr clocked
        continue
      }
      if {$origin eq "clock"} {
        set free 1
        foreach clock [get_property $pin clocks] {
          if {[get_full_name $clock] ni $free_clocks} {
            set free 0
          }
        }
        if {$free && [llength [get_property $pin clocks]] > 0} {
          incr clocked
          continue
        }
      }
      lappend unset "[get_full_name $pin] ($origin)"
    }
  }
  if {[llength $unset] > 0} {
    error "[llength $unset] of $checked pins have no activity from $activity_file, such as [lindex $unset 0]"
  }

  # POWER
  set table [open $power_file.next w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set total 0.0
  set scene [sta::cmd_scene]
  foreach instance [sta::network_leaf_instances] {
    set power [sta::instance_power $instance $scene]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$power] \t]
  }
  close $table
  file rename -force $power_file.next $power_file

  # PLACES
  # Centre of every instance in um, for the power by region
  if {[info exists ::env(PEAK_IR_PLACES)] && $::env(PEAK_IR_PLACES) ne ""} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set places [open $::env(PEAK_IR_PLACES) w]
    puts $places "instance\tx_um\ty_um"
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      puts $places [format "%s\t%.2f\t%.2f" [string map {\\ {}} [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]]
    }
    close $places
  }
  puts [format "window %.3f to %.3f ns, %d nets, %d pins set, %d of them by their clock, power %.3f mW" \
    $from_ns $to_ns $nets $checked $clocked [expr {$total * 1e3}]]
} message]} {
  puts "Error: $message"
  exit 2
}
puts "PEAK POWER FINISHED"
