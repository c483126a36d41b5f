set report_lines {}
source [file join [file dirname [info script]] used_spares.tcl]

proc say {line} {
  lappend ::report_lines $line
  puts $line
}

proc finish {verdict status} {
  say "verdict $verdict"
  set channel [open $::env(REACH_REPORT) w]
  puts $channel [join $::report_lines "\n"]
  close $channel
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A register's output feeds a spare NAND, whose other input goes high, and the NAND drives the
# register's own D pin, so the path leaves the register, crosses to the cluster and comes back.
proc trial {label register cluster gate} {
  set block [ord::get_db_block]
  set nand [$block findInst "spare_${cluster}_$gate"]
  set high [$block findNet "spare_${cluster}_high"]
  if {$nand eq "NULL" || $high eq "NULL"} {
    error "cluster $cluster has no $gate or no high tie net"
  }
  set output [$register findITerm Q]
  set data [$register findITerm D]
  if {$output eq "NULL" || $data eq "NULL" || [$output getNet] eq "NULL"} {
    error "register [$register getName] has no connected Q or no D"
  }
  [$nand findITerm A] disconnect
  [$nand findITerm A] connect [$output getNet]
  [$nand findITerm B] disconnect
  [$nand findITerm B] connect $high
  $data disconnect
  set net [odb::dbNet_create $block "spare_trial_$label"]
  [$nand findITerm Y] connect $net
  $data connect $net
  return [list [$register getName] [$nand getName] [$nand getName]]
}

# Stage times of a trial path: clock to Q, wire out, spare gates, wire back, with slews and setup
proc time_trial {label distance names} {
  lassign $names register nand last
  set path [lindex [find_timing_paths -through [get_pins $nand/A] -to [get_pins $register/D] -path_delay max] 0]
  if {$path eq ""} {
    error "no timed path through $nand to $register/D"
  }
  set slack [get_property $path slack]
  set path_report [file rootname $::env(REACH_REPORT)].$label.rpt
  report_checks -through [get_pins $nand/A] -to [get_pins $register/D] -path_delay max \
    -fields {input_pins slew cap} -digits 3 > $path_report
  set channel [open $path_report]
  set text [read $channel]
  close $channel
  set spare_output [expr {$last eq $nand ? "$nand/Y" : "$last/X"}]
  set times {}
  foreach pin [string map {\\ ""} [list $register/CLK $register/Q $nand/A $spare_output $register/D]] {
    set time ""
    foreach line [split $text "\n"] {
      if {[string first " $pin (" $line] >= 0 && [regexp {(-?\d+\.\d+)\s+[\^v]\s} $line -> time]} {
        break
      }
    }
    if {$time eq ""} {
      error "no arrival of $pin in $path_report"
    }
    lappend times $time
  }
  if {![regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time} $text -> setup]} {
    error "no library setup time in $path_report"
  }
  lassign $times clock output spare_in spare_out back
  set result [dict create label $label distance $distance slack $slack \
    clock_to_q [expr {$output - $clock}] out [expr {$spare_in - $output}] gates [expr {$spare_out - $spare_in}] \
    back [expr {$back - $spare_out}] detour [expr {$back - $clock}] setup [expr {-$setup}] \
    slew_spare [get_property [get_pins $nand/A] slew_max] slew_back [get_property [get_pins $register/D] slew_max]]
  say [format "trial %-12s %7.1f um  clock to Q %.3f  out %.3f  spare %.3f  back %.3f  detour %.3f  slew %.3f / %.3f  setup %.3f  slack %.3f" \
    $label $distance [dict get $result clock_to_q] [dict get $result out] [dict get $result gates] \
    [dict get $result back] [dict get $result detour] [dict get $result slew_spare] [dict get $result slew_back] \
    [dict get $result setup] $slack]
  return $result
}

proc move_to {inst x y} {
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}

try {
  set limit [setting REACH_MAX_UM]
  set max_slew [setting REACH_MAX_SLEW]
  set sweep [setting REACH_SWEEP_UM]
  set far_limit [setting REACH_FAR_UM]
  set fit_limit [setting REACH_FIT_UM]
  foreach lef [setting REACH_LEFS] {
    read_lef [input_file lef $lef]
  }
  foreach liberty [setting REACH_LIBERTY] {
    read_liberty [input_file liberty $liberty]
  }
  read_def [input_file def [setting REACH_DEF]]
  set block [ord::get_db_block]
  set used [dict create]
  if {[info exists ::env(REACH_SPARE_USED)] && $::env(REACH_SPARE_USED) ne ""} {
    set used [read_used_spares [input_file used $::env(REACH_SPARE_USED)]]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set failed 0

  # SPARE CELLS
  # Every cluster must hold the cells of the first one, with the same masters.
  set contents [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(x\d+y\d+)_(\w+)$} [$inst getName] -> cluster cell]} {
      dict set contents $cluster $cell [[$inst getMaster] getName]
    }
  }
  if {[dict size $contents] == 0} {
    error "no spare cluster in the layout"
  }
  set model [dict get $contents [lindex [dict keys $contents] 0]]
  set masters [dict create]
  set incomplete {}
  dict for {cluster cells} $contents {
    if {[lsort -stride 2 $cells] ne [lsort -stride 2 $model]} {
      lappend incomplete $cluster
    }
    dict for {cell master} $cells {
      dict incr masters $master
    }
  }
  set total 0
  dict for {master count} $masters {
    incr total $count
  }
  say "spare cells $total in [dict size $contents] clusters of [dict size $model], incomplete clusters [llength $incomplete] [lrange $incomplete 0 4]"
  foreach master [lsort [dict keys $masters]] {
    say [format "  %-18s %4d" $master [dict get $masters $master]]
  }
  if {[llength $incomplete] > 0} {
    set failed 1
  }

  # USED SPARES
  # Cells that an ECO used are no longer spares, and a used register is an ordinary one.
  if {[dict size $used] > 0} {
    set used_masters [dict create]
    set used_clusters [dict create]
    dict for {name master} $used {
      if {![regexp {^spare_(x\d+y\d+)_\w+$} $name -> cluster] || ![dict exists $contents $cluster]} {
        error "used spare $name is in no cluster"
      }
      dict incr used_masters $master
      dict incr used_clusters $cluster
    }
    say "used spare cells [dict size $used] in [dict size $used_clusters] clusters, free spare cells [expr {$total - [dict size $used]}]"
    foreach master [lsort [dict keys $used_masters]] {
      say [format "  used %-18s %4d" $master [dict get $used_masters $master]]
    }
    foreach cluster [lsort -dictionary [dict keys $used_clusters]] {
      say [format "  used in %-8s %4d" $cluster [dict get $used_clusters $cluster]]
    }
  }

  # CLUSTERS AND REGISTERS
  # A cluster counts while one of its NANDs is free, and is placed at the first free one.
  set clusters {}
  set free_nands [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_(.+)_nand0$} $name -> cluster]} {
      set free {}
      foreach gate {nand0 nand1} {
        if {![dict exists $used spare_${cluster}_$gate]} {
          lappend free $gate
        }
      }
      if {$free ne ""} {
        dict set free_nands $cluster $free
        lappend clusters [list $cluster {*}[centre [$block findInst spare_${cluster}_[lindex $free 0]]]]
      }
    } elseif {[string match sg13g2_*df* $master] && (![string match spare_* $name] || [dict exists $used $name])} {
      lappend registers $inst
    }
  }
  say "clusters [llength $clusters], registers [llength $registers] besides the spares"
  if {[dict size $used] > 0} {
    say "  clusters with a free NAND only, registers with the used spare registers"
  }
  if {[llength $clusters] < 3 || [llength $registers] == 0} {
    error "fewer than three spare clusters or no register in the layout"
  }

  # REACH
  # Manhattan distance from each register's centre to the centres of the NANDs of its nearest,
  # second and third nearest clusters
  set distances {}
  set ranks {{} {} {}}
  foreach inst $registers {
    lassign [centre $inst] x y
    set near {}
    foreach cluster $clusters {
      lassign $cluster name cluster_x cluster_y
      lappend near [list [expr {(abs($x - $cluster_x) + abs($y - $cluster_y)) / $dbu}] $name]
    }
    set near [lrange [lsort -real -index 0 $near] 0 2]
    lappend distances [list {*}[lindex $near 0] $inst]
    foreach rank {0 1 2} {
      lset ranks $rank [concat [lindex $ranks $rank] [lindex $near $rank 0]]
    }
  }
  set distances [lsort -real -index 0 $distances]
  foreach rank {0 1 2} label {nearest second third} {
    set values [lindex $ranks $rank]
    set beyond 0
    foreach value $values {
      if {$value > $far_limit} {
        incr beyond
      }
    }
    say [format "register to %-7s cluster: 50%% within %.1f um, 90%% %.1f, 99%% %.1f, all %.1f, %d beyond %.0f um" \
      $label [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] \
      [percentile $values 1.0] $beyond $far_limit]
  }
  lassign [lindex $distances end] farthest farthest_cluster farthest_register
  say [format "farthest register %s, %.1f um from cluster %s (limit %.1f um)" \
    [$farthest_register getName] $farthest $farthest_cluster $limit]
  if {$farthest > $limit} {
    set failed 1
  }

  # CLOCK LEAVES
  # A spare register that an ECO clocks joins a leaf of the tree, which may hold eight sinks.
  set leaves {}
  set histogram [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    dict incr histogram $sinks
    lappend leaves [list $sinks {*}[centre $inst]]
  }
  set line "clock leaves [llength $leaves], by sink count:"
  foreach sinks [lsort -integer [dict keys $histogram]] {
    append line " $sinks:[dict get $histogram $sinks]"
  }
  say $line
  set slots {}
  foreach cluster $clusters {
    lassign $cluster name cluster_x cluster_y
    set best {}
    foreach leaf $leaves {
      lassign $leaf sinks leaf_x leaf_y
      if {$sinks > 6} {
        continue
      }
      set distance [expr {(abs($leaf_x - $cluster_x) + abs($leaf_y - $cluster_y)) / $dbu}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best ne ""} {
      lappend slots $best
    }
  }
  if {[llength $slots] > 0} {
    say [format "cluster to the nearest leaf with two free slots: %d of %d clusters have one, 50%% within %.1f um, all %.1f um" \
      [llength $slots] [llength $clusters] [percentile $slots 0.5] [percentile $slots 1.0]]
  } else {
    say "no clock leaf has two free slots"
  }

  # CONSTRAINTS AND SLACK
  source [input_file rc [setting REACH_LAYER_RC]]
  read_sdc [input_file sdc [setting REACH_SDC]]
  set_propagated_clock [all_clocks]
  read_spef [input_file spef [setting REACH_SPEF]]
  say "slack from the sign-off parasitics of the slow corner, func mode"
  set slacks {}
  foreach inst $registers {
    if {[$inst findITerm D] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [string map {\\ ""} [$inst getName]]/D] slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
      lappend slacks $slack
    }
  }
  say [format "register D pins timed %d, worst slack %.3f ns" [llength $slacks] [percentile $slacks 0.0]]

  # TRIAL ECOS
  # The sweep's register is the median one whose nearest cluster still has its buffer.
  set middle [expr {[llength $distances] / 2}]
  while {$middle < [llength $distances] && [dict exists $used spare_[lindex $distances $middle 1]_buf]} {
    incr middle
  }
  if {$middle == [llength $distances]} {
    error "no register has a cluster with a free buffer nearest"
  }
  set anchor [lindex $distances $middle 2]
  set anchor_cluster [lindex $distances $middle 1]
  # The farthest register through its own cluster, and one register about 1.5 pitches from
  # another cluster
  set pair {}
  foreach entry $distances {
    lassign $entry distance cluster inst
    lassign [centre $inst] x y
    foreach other $clusters {
      lassign $other name cluster_x cluster_y
      if {$name eq $farthest_cluster || $inst eq $farthest_register || $name eq $anchor_cluster || $inst eq $anchor} {
        continue
      }
      set distance [expr {(abs($x - $cluster_x) + abs($y - $cluster_y)) / $dbu}]
      if {$pair eq "" || abs($distance - 1.5 * $limit) < abs([lindex $pair 0] - 1.5 * $limit)} {
        set pair [list $distance $name $inst]
      }
    }
  }
  lassign $pair second_distance second_cluster second_register
  set farthest_names [trial farthest $farthest_register $farthest_cluster [lindex [dict get $free_nands $farthest_cluster] end]]
  set second_names [trial at_[expr {round($second_distance)}] $second_register $second_cluster [lindex [dict get $free_nands $second_cluster] end]]
  estimate_parasitics -placement
  foreach entry [list [list farthest $farthest $farthest_names] \
    [list at_[expr {round($second_distance)}] $second_distance $second_names]] {
    lassign $entry label distance names
    set result [time_trial $label $distance $names]
    if {[dict get $result slack] < 0 || [dict get $result slew_spare] > $max_slew || [dict get $result slew_back] > $max_slew} {
      set failed 1
    }
  }

  # TIE NETS AFTER THE TRIALS
  # Each trial put one more pin on its cluster's high tie net.
  foreach cluster [list $farthest_cluster $second_cluster] {
    set net [$block findNet "spare_${cluster}_high"]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    say "tie net [$net getName]: $loads loads after the trial (limit 8)"
    if {$loads > 8} {
      set failed 1
    }
  }

  # SWEEP
  # One register keeps its place, and the spare NAND of its nearest cluster is moved to each
  # distance in turn, so that the wire alone changes between trials. Parasitics are estimated
  # from placement with the platform's wire RC, as the derivation takes them.
  lassign [centre $anchor] anchor_x anchor_y
  set die [$block getDieArea]
  set sweep_gate [lindex [dict get $free_nands $anchor_cluster] 0]
  set nand [$block findInst "spare_${anchor_cluster}_$sweep_gate"]
  set repeater [$block findInst "spare_${anchor_cluster}_buf"]
  set names [trial sweep $anchor $anchor_cluster $sweep_gate]
  say "sweep register [$anchor getName], spare [$nand getName]"
  set results {}
  foreach point $sweep {
    set buffered [string match *b $point]
    set distance [string trimright $point b]
    set step_x [expr {$anchor_x < [$die xMax] / 2 ? 1 : -1}]
    set step_y [expr {$anchor_y < [$die yMax] / 2 ? 1 : -1}]
    set reach_x [expr {min($distance * $dbu, $step_x > 0 ? [$die xMax] - $anchor_x - 20 * $dbu : $anchor_x - 20 * $dbu)}]
    set x [expr {$anchor_x + $step_x * $reach_x}]
    set y [expr {$anchor_y + $step_y * ($distance * $dbu - $reach_x)}]
    move_to $nand $x $y
    if {$buffered && [lindex $names 2] eq [lindex $names 1]} {
      set names [list [lindex $names 0] [lindex $names 1] [$repeater getName]]
      set data [$anchor findITerm D]
      set net [$data getNet]
      $data disconnect
      [$repeater findITerm A] disconnect
      [$repeater findITerm A] connect $net
      set repeated [odb::dbNet_create $block spare_trial_sweep_repeated]
      [$repeater findITerm X] connect $repeated
      $data connect $repeated
    }
    if {$buffered} {
      move_to $repeater [expr {$x + 4 * $dbu}] $y
    }
    estimate_parasitics -placement
    lappend results [time_trial [expr {$buffered ? "buffered_$distance" : "at_$distance"}] $distance $names]
  }

  # Fit of the wire's cost, detour less the detour at 0 um, to a d + b d^2 over the unbuffered
  # points up to the fit's limit
  set base ""
  set sums {0 0 0 0 0}
  foreach result $results {
    if {[string match buffered_* [dict get $result label]]} {
      continue
    }
    set d [dict get $result distance]
    if {$d == 0} {
      set base $result
    }
  }
  if {$base eq ""} {
    error "the sweep has no point at 0 um"
  }
  lassign {0 0 0 0 0} s11 s12 s22 s1y s2y
  foreach result $results {
    set d [dict get $result distance]
    if {[string match buffered_* [dict get $result label]] || $d == 0 || $d > $fit_limit} {
      continue
    }
    set cost [expr {[dict get $result detour] - [dict get $base detour]}]
    set s11 [expr {$s11 + $d * $d}]
    set s12 [expr {$s12 + $d * $d * $d}]
    set s22 [expr {$s22 + $d * $d * $d * $d}]
    set s1y [expr {$s1y + $d * $cost}]
    set s2y [expr {$s2y + $d * $d * $cost}]
  }
  set determinant [expr {$s11 * $s22 - $s12 * $s12}]
  if {$determinant == 0} {
    error "the sweep has too few points for the fit"
  }
  set linear [expr {($s1y * $s22 - $s2y * $s12) / $determinant}]
  set square [expr {($s11 * $s2y - $s12 * $s1y) / $determinant}]
  say [format "wire cost fit: %.3f ps/um x d + %.3f ps/um2 x d^2 (ns at %.0f um: %.3f)" \
    [expr {$linear * 1000}] [expr {$square * 1000}] $limit [expr {$linear * $limit + $square * $limit * $limit}]]
  foreach result $results {
    set d [dict get $result distance]
    set cost [expr {[dict get $result detour] - [dict get $base detour]}]
    say [format "  %-12s %7.1f um  cost %.3f ns, fit %.3f ns, slew at D %.3f ns (limit %.3f)" [dict get $result label] $d \
      $cost [expr {$linear * $d + $square * $d * $d}] [dict get $result slew_back] $max_slew]
  }

  # Allowance: the wire's cost at the pitch plus the spare NAND, against the register endpoints
  set allowance [expr {$linear * $limit + $square * $limit * $limit + [dict get $base gates]}]
  foreach threshold [list 0.5 $allowance 1.0 1.5] {
    set above 0
    foreach slack $slacks {
      if {$slack > $threshold} {
        incr above
      }
    }
    say [format "register D pins with slack over %.3f ns: %d of %d (%.1f%%)" $threshold $above [llength $slacks] \
      [expr {100.0 * $above / [llength $slacks]}]]
  }

  if {$failed} {
    finish FAIL 1
  }
  finish PASS 0
} on error message {
  say "error: $message"
  finish ERROR 2
}
