# CLOCK LEAVES FOR SPARE REGISTERS
# A metal-only ECO that uses a spare register clocks it from a leaf of the tree with a free load.
# Since release 2.0 many leaves hang behind a clock gate, and a register that must see every
# cycle needs a leaf that no gate stops. For each leaf this traces its input back through
# buffers and inverters to a clock gate (CLOCK_GATE_MASTERS) or to a port, and counts the
# inversions on the way. For each spare cluster it gives the distance to the nearest leaf with
# two free loads (at most 6 of its 8) of each kind: gated, and ungated with even inversion.
# The report names what it read. It fails on a layout with no leaf, no spare cluster, a leaf that
# cannot be traced, or no leaf behind a gate of the named masters, since then the masters are wrong.
# Inputs: SPARE_CLOCK_LEFS, SPARE_CLOCK_DEF, CLOCK_GATE_MASTERS (glob), SPARE_CLOCK_REPORT.

set report_lines {}
proc say {line} {
  lappend ::report_lines $line
  puts $line
}
proc finish {verdict status} {
  say "verdict $verdict"
  set channel [open $::env(SPARE_CLOCK_REPORT) w]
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
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}

# Follow a leaf's input up the tree. Returns {kind name inversions}: kind is gate, port or other.
proc trace_leaf {leaf gate_masters} {
  set inversions 0
  set inst $leaf
  for {set step 0} {$step < 200} {incr step} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input $iterm
      }
    }
    if {[llength $input] != 1} {
      return [list other [$inst getName] $inversions]
    }
    set net [[lindex $input 0] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [list port [[lindex $bterms 0] getName] $inversions]
      }
      return [list other [$net getName] $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match $gate_masters $master]} {
      return [list gate [$driver getName] $inversions]
    }
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      # A clock mux or any other cell ends the trace at the tree's root.
      return [list root [$driver getName] $inversions]
    }
    set inst $driver
  }
  return [list other [$leaf getName] $inversions]
}

if {[catch {
  foreach lef [setting SPARE_CLOCK_LEFS] {
    read_lef $lef
  }
  set def [setting SPARE_CLOCK_DEF]
  say "input def $def"
  read_def $def
  set gate_masters [setting CLOCK_GATE_MASTERS]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(x\d+y\d+)_\w+$} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster [centre $inst]
    }
  }
  if {[dict size $clusters] == 0} {
    error "no spare cluster in the layout"
  }

  set leaves {}
  set kinds [dict create]
  set gates [dict create]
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
    lassign [trace_leaf $inst $gate_masters] kind name inversions
    if {$kind eq "other"} {
      error "leaf [$inst getName] cannot be traced past $name"
    }
    if {$kind eq "gate"} {
      dict set gates $name 1
      set kind gated
    } elseif {$inversions % 2} {
      set kind inverted
    } else {
      set kind ungated
    }
    dict incr kinds $kind
    lappend leaves [list $kind $sinks {*}[centre $inst]]
  }
  if {[llength $leaves] == 0} {
    error "no clock leaf in the layout"
  }
  set line "clock leaves [llength $leaves]:"
  foreach kind [lsort [dict keys $kinds]] {
    append line " $kind [dict get $kinds $kind]"
  }
  say "$line; behind [dict size $gates] clock gates of $gate_masters"
  if {[dict size $gates] == 0} {
    say "no leaf is behind a gate of $gate_masters"
    finish FAIL 1
  }

  foreach kind {ungated gated} {
    set distances {}
    set free 0
    foreach leaf $leaves {
      if {[lindex $leaf 0] eq $kind && [lindex $leaf 1] <= 6} {
        incr free
      }
    }
    dict for {cluster points} $clusters {
      set xs {}
      set ys {}
      foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
      set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set best ""
      foreach leaf $leaves {
        lassign $leaf leaf_kind sinks lx ly
        if {$leaf_kind ne $kind || $sinks > 6} {
          continue
        }
        set distance [expr {(abs($lx - $cx) + abs($ly - $cy)) / $dbu}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$best ne ""} {
        lappend distances $best
        dict set per_cluster $cluster $kind $best
      }
    }
    if {[llength $distances] == 0} {
      say "$kind leaves with two free loads: none"
      continue
    }
    say [format "%s leaves with two free loads %d; cluster to the nearest: %d of %d clusters, 50%% within %.1f um, 90%% within %.1f um, all within %.1f um" \
      $kind $free [llength $distances] [dict size $clusters] [percentile $distances 0.5] \
      [percentile $distances 0.9] [percentile $distances 1.0]]
  }
  say "cluster  ungated_um  gated_um (Manhattan, cluster centre to leaf buffer centre)"
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set row [format "%-8s" $cluster]
    foreach kind {ungated gated} {
      if {[info exists per_cluster] && [dict exists $per_cluster $cluster $kind]} {
        append row [format "  %9.1f" [dict get $per_cluster $cluster $kind]]
      } else {
        append row [format "  %9s" none]
      }
    }
    say $row
  }
} message]} {
  say "error: $message"
  finish FAIL 2
}
finish PASS 0
