set report_lines {}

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
  return [list [$register getName] [$nand getName]]
}

try {
  set limit [setting REACH_MAX_UM]
  set trial_distance [setting REACH_TRIAL_UM]
  set max_slew [setting REACH_MAX_SLEW]
  foreach lef [setting REACH_LEFS] {
    read_lef [input_file lef $lef]
  }
  foreach liberty [setting REACH_LIBERTY] {
    read_liberty [input_file liberty $liberty]
  }
  read_def [input_file def [setting REACH_DEF]]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # CLUSTERS AND REGISTERS
  set clusters {}
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_(.+)_nand0$} $name -> cluster]} {
      lappend clusters [list $cluster {*}[centre $inst]]
    } elseif {[string match sg13g2_*df* $master] && ![string match spare_* $name]} {
      lappend registers $inst
    }
  }
  say "clusters [llength $clusters], registers [llength $registers] besides the spares"
  if {[llength $clusters] == 0 || [llength $registers] == 0} {
    error "no spare cluster or no register in the layout"
  }

  # REACH
  # Manhattan distance from each register's centre to the centre of the nearest cluster's NAND
  set distances {}
  foreach inst $registers {
    lassign [centre $inst] x y
    set best ""
    foreach cluster $clusters {
      lassign $cluster name cluster_x cluster_y
      set distance [expr {(abs($x - $cluster_x) + abs($y - $cluster_y)) / $dbu}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
    lappend distances [list {*}$best $inst]
  }
  set distances [lsort -real -index 0 $distances]
  set count [llength $distances]
  foreach share {0.5 0.9 0.99} {
    say [format "register to nearest cluster, %2.0f%% within %.1f um" [expr {$share * 100}] \
      [lindex $distances [expr {int(ceil($share * $count)) - 1}] 0]]
  }
  lassign [lindex $distances end] farthest farthest_cluster farthest_register
  say [format "farthest register %s, %.1f um from cluster %s (limit %.1f um)" \
    [$farthest_register getName] $farthest $farthest_cluster $limit]

  # A register at the trial distance from some cluster other than the farthest one's
  set pair {}
  foreach inst $registers {
    lassign [centre $inst] x y
    foreach cluster $clusters {
      lassign $cluster name cluster_x cluster_y
      if {$name eq $farthest_cluster || $inst eq $farthest_register} {
        continue
      }
      set distance [expr {(abs($x - $cluster_x) + abs($y - $cluster_y)) / $dbu}]
      if {$pair eq "" || abs($distance - $trial_distance) < abs([lindex $pair 0] - $trial_distance)} {
        set pair [list $distance $name $inst]
      }
    }
  }
  lassign $pair second_distance second_cluster second_register

  # TRIAL ECOS
  set trials [list \
    [list farthest $farthest [trial farthest $farthest_register $farthest_cluster nand0]] \
    [list at_$trial_distance $second_distance [trial at_$trial_distance $second_register $second_cluster nand1]]]
  source [input_file rc [setting REACH_LAYER_RC]]
  read_sdc [input_file sdc [setting REACH_SDC]]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  say "parasitics estimated from placement with the platform's wire RC, as the derivation takes them"

  set failed [expr {$farthest > $limit}]
  foreach entry $trials {
    lassign $entry label distance names
    lassign $names register nand
    set path [lindex [find_timing_paths -through [get_pins $nand/A] -to [get_pins $register/D] -path_delay max] 0]
    if {$path eq ""} {
      error "no timed path through $nand to $register/D"
    }
    set slack [get_property $path slack]
    set slew_in [get_property [get_pins $nand/A] slew_max]
    set slew_out [get_property [get_pins $register/D] slew_max]
    set path_report [file rootname $::env(REACH_REPORT)].$label.rpt
    report_checks -through [get_pins $nand/A] -to [get_pins $register/D] -path_delay max \
      -fields {input_pins slew cap} -digits 3 > $path_report
    set channel [open $path_report]
    set text [read $channel]
    close $channel
    set stages {}
    foreach pin [string map {\\ ""} [list $register/CLK $register/Q $nand/A $nand/Y $register/D]] {
      set time ""
      foreach line [split $text "\n"] {
        if {[string first " $pin (" $line] >= 0 && [regexp {(-?\d+\.\d+)\s+[\^v]\s} $line -> time]} {
          break
        }
      }
      if {$time eq ""} {
        error "no arrival of $pin in $path_report"
      }
      lappend stages $time
    }
    lassign $stages clock output spare_in spare_out back
    say [format "trial %s: %s through %s, %.1f um each way" $label $register $nand $distance]
    say [format "  clock to Q %.3f ns, wire to the spare %.3f ns, spare %.3f ns, wire back %.3f ns, detour %.3f ns" \
      [expr {$output - $clock}] [expr {$spare_in - $output}] [expr {$spare_out - $spare_in}] \
      [expr {$back - $spare_out}] [expr {$back - $clock}]]
    say [format "  slack %.3f ns, slew %.3f ns at the spare and %.3f ns back at D" $slack $slew_in $slew_out]
    if {$slack < 0 || $slew_in > $max_slew || $slew_out > $max_slew} {
      set failed 1
    }
  }
  if {$failed} {
    finish FAIL 1
  }
  finish PASS 0
} on error message {
  say "error: $message"
  finish ERROR 2
}
