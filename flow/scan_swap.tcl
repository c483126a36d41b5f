# SCAN TWINS
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "Port scan_en has no net."
}

# FLOPS TO SWAP
# The TAP stays out of the chains, because it must work while they shift.
set flops {}
set tap_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_df* $master]} {
    continue
  }
  if {![dict exists $scan_twins $master]} {
    utl::error FLW 911 "Flop [$inst getName] ($master) has no scan twin."
  }
  if {[regexp {^u_tap[./]} [string map {\\ ""} [$inst getName]]]} {
    incr tap_flops
    continue
  }
  lappend flops $inst
}

# SWAP
# The twins have two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with the same connections.
foreach inst $flops {
  set name [$inst getName]
  set twin_master [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
}

utl::info FLW 912 "Swapped [llength $flops] flops for scan flops, $tap_flops TAP flops left as they are."
