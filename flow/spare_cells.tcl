# SPARE CLUSTER
# Cells in their order along the row, each input with the tie net that holds it. The kit's
# Liberty allows a fanout of eight, and each tie cell drives at most seven pins, so an ECO can
# hold one more pin of a used gate on the cluster's own tie net.
set spare_pitch 200.0                   ;# um, derived in the specification
set spare_cells {
  reg0   sg13g2_sdfrbp_1  {CLK low0 D low0 RESET_B low0 SCD low0 SCE low0}
  tielo0 sg13g2_tielo     {}
  inv0   sg13g2_inv_2     {A low0}
  inv1   sg13g2_inv_2     {A low0}
  nor0   sg13g2_nor2_1    {A high B high}
  nor1   sg13g2_nor2_1    {A high B high}
  tiehi  sg13g2_tiehi     {}
  xor    sg13g2_xor2_1    {A high B high}
  buf    sg13g2_buf_4     {A high}
  reg1   sg13g2_sdfrbp_1  {CLK low1 D low1 RESET_B low1 SCD low1 SCE low1}
  tielo1 sg13g2_tielo     {}
  diode0 sg13g2_antennanp {A low1}
  diode1 sg13g2_antennanp {A low1}
  nand0  sg13g2_nand2_1   {A low2 B low2}
  nand1  sg13g2_nand2_1   {A low2 B low2}
  tielo2 sg13g2_tielo     {}
  mux    sg13g2_mux2_1    {A0 low2 A1 low2 S low2}
}
set tie_nets {tielo0 {L_LO low0} tielo1 {L_LO low1} tielo2 {L_LO low2} tiehi {L_HI high}}

set db [ord::get_db]
set block [ord::get_db_block]
set core [ord::get_db_core]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set cluster_width 0
foreach {cell master pins} $spare_cells {
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    utl::error FLW 960 "Spare master $master is not in the libraries."
  }
  incr cluster_width [$found getWidth]
}

# A folded cluster has the cells up to reg1 in one row and the rest in the row above.
set fold_width 0
foreach {cell master pins} $spare_cells {
  if {$cell eq "reg1"} {
    break
  }
  incr fold_width [[$db findMaster $master] getWidth]
}
set fold_width [expr {max($fold_width, $cluster_width - $fold_width)}]

# FREE ROW SPANS
# Rows are already cut around the macros. The keep-outs reach further than the cuts, so every
# placement blockage is taken out of the rows as well.
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMax] <= [$box yMin] || [$cut yMin] >= [$box yMax]} {
      continue
    }
    set remaining {}
    foreach span $free {
      lassign $span low high
      if {[$cut xMin] > $low} {
        lappend remaining [list $low [expr {min($high, [$cut xMin])}]]
      }
      if {[$cut xMax] < $high} {
        lappend remaining [list [expr {max($low, [$cut xMax])}] $high]
      }
    }
    set free $remaining
  }
  foreach span $free {
    lassign $span low high
    lappend spans [list $row [$box xMin] [$box yMin] [$box dy] $step $low $high]
  }
}

# Nearest site run of a given width to a point, as {distance row x}. With folded set, the run
# must also be free in the row above, and the distance is taken to the boundary of the two rows.
proc nearest_run {spans width x y {folded 0}} {
  set by_y [dict create]
  foreach span $spans {
    dict lappend by_y [lindex $span 2] $span
  }
  set best {}
  foreach span $spans {
    lassign $span row origin row_y height step low high
    set runs [list [list $low $high]]
    if {$folded} {
      set runs {}
      set above_spans {}
      if {[dict exists $by_y [expr {$row_y + $height}]]} {
        set above_spans [dict get $by_y [expr {$row_y + $height}]]
      }
      foreach above $above_spans {
        lassign $above above_row above_origin above_y above_height above_step above_low above_high
        if {$above_y == $row_y + $height && $above_low < $high && $above_high > $low} {
          lappend runs [list [expr {max($low, $above_low)}] [expr {min($high, $above_high)}] $above_row]
        }
      }
    }
    foreach run $runs {
      lassign $run run_low run_high upper
      set first [expr {$origin + int(ceil(($run_low - $origin) / double($step))) * $step}]
      set last [expr {$origin + int(floor(($run_high - $width - $origin) / double($step))) * $step}]
      if {$last < $first} {
        continue
      }
      set left [expr {$origin + round(($x - $width / 2.0 - $origin) / double($step)) * $step}]
      set left [expr {min(max($left, $first), $last)}]
      set centre_y [expr {$folded ? $row_y + $height : $row_y + $height / 2.0}]
      set distance [expr {abs($left + $width / 2.0 - $x) + abs($centre_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $left $upper]
      }
    }
  }
  return $best
}

# Sites taken by a cluster leave the span list, so clusters never share a site
proc take_sites {spans row left width} {
  set updated {}
  foreach span $spans {
    lassign $span span_row origin span_y height step low high
    if {$span_row ne $row || $high <= $left || $low >= $left + $width} {
      lappend updated $span
      continue
    }
    if {$low < $left} {
      lappend updated [list $span_row $origin $span_y $height $step $low $left]
    }
    if {$high > $left + $width} {
      lappend updated [list $span_row $origin $span_y $height $step [expr {$left + $width}] $high]
    }
  }
  return $updated
}

# GRID
# One cluster at the centre of each tile of the core. A centre that falls on a macro or a
# keep-out moves to the nearest free run within half a pitch, or is dropped.
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set tile_x [expr {[$core dx] / double($columns)}]
set tile_y [expr {[$core dy] / double($rows)}]
set reach [expr {$spare_pitch * $dbu / 2.0}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

set clusters {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $tile_x}]
    set y [expr {[$core yMin] + ($row_index + 0.5) * $tile_y}]

    # A cluster is folded over two rows only where that brings it nearer by more than two rows,
    # as in the west lane, which is narrower than a cluster.
    set run [nearest_run $spans $cluster_width $x $y]
    set fold [nearest_run $spans $fold_width $x $y 1]
    if {$fold ne "" && ($run eq "" || [lindex $fold 0] < [lindex $run 0] - 2 * $row_height)} {
      set run $fold
    }
    if {$run eq "" || [lindex $run 0] > $reach} {
      continue
    }
    lassign $run distance row left upper
    set name "x${column}y${row_index}"
    if {$upper eq ""} {
      set spans [take_sites $spans $row $left $cluster_width]
    } else {
      set spans [take_sites $spans $row $left $fold_width]
      set spans [take_sites $spans $upper $left $fold_width]
    }
    set row_y [[$row getBBox] yMin]

    # CELLS
    set nets {}
    foreach {tie entry} $tie_nets {
      set net [lindex $entry 1]
      dict set nets $net [odb::dbNet_create $block "spare_${name}_$net"]
    }
    set position $left
    set cell_row $row
    foreach {cell master pins} $spare_cells {
      if {$cell eq "reg1" && $upper ne ""} {
        set position $left
        set cell_row $upper
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_$cell"]
      $inst setOrient [$cell_row getOrient]
      $inst setLocation $position [[$cell_row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr position [[$inst getMaster] getWidth]
      foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $nets $net]
      }
      if {[dict exists $tie_nets $cell]} {
        lassign [dict get $tie_nets $cell] pin net
        [$inst findITerm $pin] connect [dict get $nets $net]
      }

      # A dont_touch register stops the tree builder, so registers are only fixed.
      if {![string match sg13g2_*df* $master]} {
        $inst setDoNotTouch 1
      }
    }
    dict for {net object} $nets {
      $object setDoNotTouch 1
    }
    lappend clusters [list $name [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}] \
      [expr {$distance / double($dbu)}] [expr {$upper eq "" ? "one" : "two"}]]
  }
}
if {[llength $clusters] == 0} {
  utl::error FLW 961 "No spare cluster fits the core."
}
global_connect

# REPORT
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "cluster x_um y_um moved_um rows"
foreach cluster $clusters {
  puts $report [format "%s %.2f %.2f %.2f %s" {*}$cluster]
}
close $report
utl::info FLW 962 [format "Placed %d spare clusters of %d cells on a %d x %d grid (%.1f x %.1f um tiles)." \
  [llength $clusters] [expr {[llength $spare_cells] / 3}] $columns $rows \
  [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}]]
