source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_pitch 200.0                   ;# um, the cluster pitch of the specification
source $::env(ECO_TAPS)

# ECO GATES
# The input-held flag and the layout revision, as spare gates. An input names a tapped net
# (tap:ROLE), the output of another gate of the patch (gate:NAME), a pin of the new register
# (flag:PIN), or the net that a pin drove before (old:ROLE/PIN). In this order, each gate takes
# the free spare nearest to the tap or register that it names as near.
#
#   clear      = exec_write & status_address & captured_data[4]
#   flag D     = hold | (flag & ~clear),  hold = s_axis_tvalid & ~s_axis_tready
#   response_data[4] D = status_read ? flag : old D, which is 0 on a status read. Every net
#   of status_read has eight loads, so the mux takes its inverse with the inputs swapped.
#   response_data[1:0] D ^= id_read
set eco_gates {
  flag_next  nand {A gate:hold_n B gate:keep_n}                       near flag
  keep       nor  {A flag:Q_N B gate:clear}                           near flag
  keep_n     inv  {A gate:keep}                                       near flag
  response_4 mux  {S tap:status_read_n A0 flag:Q A1 old:response_4/D} near flag
  hold_n     nand {A tap:valid B tap:accept_n}                        near valid
  clear_n    nand {A tap:exec_write B tap:status_address}              near exec_write
  data_n     inv  {A tap:status_data}                                 near exec_write
  clear      nor  {A gate:clear_n B gate:data_n}                      near exec_write
  revision_0 xor  {A old:response_0/D B tap:id_read}                  near response_0
  revision_1 xor  {A old:response_1/D B tap:id_read}                  near response_1
}

# Gate outputs that replace a register's D net, and the new register's own D
set eco_outputs {
  response_4 {response_4 D}
  revision_0 {response_0 D}
  revision_1 {response_1 D}
  flag_next  {flag D}
}
set gate_masters {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_2 mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_4 reg sg13g2_sdfrbp_1}
set gate_outputs {nand Y nor Y inv Y mux X xor X buf X reg Q}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

# Centre of a net's pins, or of a register
proc place_of {role} {
  set name [lindex [dict get $::eco_taps $role] 0]
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return [center $inst]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "Tap $role ($name) is neither an instance nor a net."
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# SPARE INVENTORY
# A spare is free while each input is on its cluster's tie net and no output has a net. Spares
# that an earlier ECO listed are left out by name as well.
set used_before {}
if {[info exists ::env(ECO_USED_BEFORE)] && [file exists $::env(ECO_USED_BEFORE)]} {
  set file [open $::env(ECO_USED_BEFORE)]
  foreach line [split [read $file] \n] {
    if {[regexp {^(spare_\S+)} $line -> name]} {
      dict set used_before $name 1
    }
  }
  close $file
}

set free {}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(x\d+y\d+)_([a-z]+)(\d*)$} [$inst getName] -> cluster kind index]} {
    continue
  }
  dict set clusters $cluster [center $inst]
  if {[dict exists $used_before [$inst getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set tied 0
      }
    } elseif {$net eq "NULL" || ![string match spare_${cluster}_* [$net getName]]} {
      set tied 0
    }
  }
  if {$tied && [dict exists $gate_masters $kind] && [[$inst getMaster] getName] eq [dict get $gate_masters $kind]} {
    dict lappend free $kind $inst
  }
}
utl::info FLW 971 "Spares: [dict size $clusters] clusters, free: [join [lmap {kind list} $free {string cat "$kind [llength $list]"}] {, }]."

# Our reach check counts a cluster only while it has a free NAND, so a cluster's last free NAND
# counts a pitch farther than it lies.
proc take_spare {kind place} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $kind] {
    set distance [distance_um [center $inst] $place]
    set cluster [lindex [split [$inst getName] _] 1]
    if {$kind eq "nand" && [llength [lsearch -all -glob [lmap spare [dict get $::free nand] {$spare getName}] spare_${cluster}_*]] == 1} {
      set distance [expr {$distance + $::spare_pitch}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "No free spare $kind is left."
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# The register goes to the free spare register nearest to the bit it is read into, and the
# gates that hold and read it fill its cluster. The hold detection sits at the input stage and
# the clear's decode beside the register file's write strobe.
set flag [take_spare reg [place_of response_4]]
utl::info FLW 973 "Flag register [$flag getName], [format %.1f [distance_um [center $flag] [place_of response_4]]] um from response_data\[4\]."

set spares [dict create flag $flag]
foreach {name kind pins near_key near} $eco_gates {
  set place [expr {$near eq "flag" ? [center $flag] : [place_of $near]}]
  set inst [take_spare $kind $place]
  dict set spares $name $inst
  utl::info FLW 974 "Gate $name: [$inst getName], [format %.1f [distance_um [center $inst] $place]] um from $near."
}

# TAPS
# The kit's Liberty limits every output to a fanout of eight. Of several nets of one function,
# the one with a free load whose driver lies nearest to the gate is taken.
set max_fanout 8

proc loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tap_net {role place} {
  set best ""
  set best_distance 0
  foreach name [dict get $::eco_taps $role] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 975 "Tapped net $name ($role) is not in the design."
    }
    if {[loads $net] >= $::max_fanout} {
      continue
    }
    set distance [distance_um [center [driver_of $net]] $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 988 "Every net of $role has $::max_fanout loads."
  }
  return $best
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 976 "[$inst getName] has no pin $name."
  }
  return $iterm
}

# REWIRING
# Every changed pin is logged for the used-spare list. Old D nets are read before any pin moves.
set changes {}
set changed_nets {}
# Spare gates and their tie nets are dont_touch against the flow's repairs, and keep it.
proc connect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  dict set ::changed_nets [$net getName] $net
  lappend ::changes [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

set old_nets {}
foreach {name target} $eco_outputs {
  lassign $target role pin
  if {$role eq "flag"} {
    continue
  }
  set register [$block findInst [lindex [dict get $eco_taps $role] 0]]
  dict set old_nets $role/$pin [[pin_of $register $pin] getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  if {$net eq "NULL"} {
    utl::error FLW 977 "Net eco_$name exists already."
  }
  $net setSigType SIGNAL
  return $net
}

set gate_nets [dict create]
foreach {name kind pins near_key near} $eco_gates {
  dict set gate_nets $name [new_net $name]
}
foreach pin {Q Q_N} {
  dict set gate_nets flag:$pin [new_net flag_[string tolower $pin]]
}
connect [pin_of $flag Q] [dict get $gate_nets flag:Q]
connect [pin_of $flag Q_N] [dict get $gate_nets flag:Q_N]

foreach {name kind pins near_key near} $eco_gates {
  set inst [dict get $spares $name]
  connect [pin_of $inst [dict get $gate_outputs $kind]] [dict get $gate_nets $name]
  foreach {pin source} $pins {
    lassign [split $source :] type key
    switch $type {
      tap {set net [tap_net $key [center $inst]]}
      gate {set net [dict get $gate_nets $key]}
      flag {set net [dict get $gate_nets flag:$key]}
      old {set net [dict get $old_nets $key]}
    }
    connect [pin_of $inst $pin] $net
  }
}

foreach {name target} $eco_outputs {
  lassign $target role pin
  set register [expr {$role eq "flag" ? $flag : [$block findInst [lindex [dict get $eco_taps $role] 0]]}]
  connect [pin_of $register $pin] [dict get $gate_nets $name]
}

# LONG LEGS
# A gate or the flag whose output reaches a load farther than the pitch drives it through its
# cluster's buffer.
set outputs [list flag_q $flag [dict get $gate_nets flag:Q] flag_q_n $flag [dict get $gate_nets flag:Q_N]]
foreach {name kind pins near_key near} $eco_gates {
  lappend outputs $name [dict get $spares $name] [dict get $gate_nets $name]
}
foreach {name inst net} $outputs {
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [distance_um [center [$iterm getInst]] [center $inst]] > $spare_pitch} {
      lappend far $iterm
    }
  }
  if {$far eq {}} {
    continue
  }
  set buffer [take_spare buf [center $inst]]
  set cluster [lindex [split [$inst getName] _] 1]
  if {![string match spare_${cluster}_* [$buffer getName]]} {
    utl::error FLW 987 "Gate $name needs its cluster's buffer, which is used."
  }
  set leg [new_net ${name}_leg]
  connect [pin_of $buffer A] $net
  connect [pin_of $buffer X] $leg
  foreach iterm $far {
    connect $iterm $leg
  }
  dict set spares ${name}_leg $buffer
  utl::info FLW 978 "Gate $name drives [llength $far] far loads through [$buffer getName]."
}

# REGISTER
# Reset: a net of the register file's reset tree, the core's synchronized reset, with a free load.
set response_register [$block findInst [lindex [dict get $eco_taps response_4] 0]]
set reset_nets {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    dict set reset_nets [[$pin getNet] getName] [$pin getNet]
  }
}
# Clock: a leaf net of the register file's tree with at most seven sinks, reached from the same
# root through buffers and an even number of inverters, so never behind a clock gate or on the
# other edge. The reset and the scan enable are found on their trees the same way.
proc tree_root {net} {
  set path {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list [$net getName] $path]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      return [list [$net getName] [linsert $path 0 $master]]
    }
    lappend path $master
    set net [[$driver findITerm A] getNet]
  }
}

proc same_tree {net reference} {
  lassign [tree_root $net] root path
  lassign [tree_root $reference] reference_root reference_path
  set inversions [llength [lsearch -all -regexp $path {_inv_}]]
  set reference_inversions [llength [lsearch -all -regexp $reference_path {_inv_}]]
  expr {$root eq $reference_root && $inversions % 2 == $reference_inversions % 2 &&
        [lsearch -regexp $path {gcp}] < 0}
}

# Nearest net of the same tree as a reference net, with a free load
proc nearest_on_tree {reference candidates place limit} {
  set best ""
  set best_distance 0
  foreach net $candidates {
    if {[loads $net] >= $limit || ![same_tree $net $reference]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set distance [distance_um [center $driver] $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set reset_reference [[pin_of $response_register RESET_B] getNet]
set reset_net [nearest_on_tree $reset_reference [dict values $reset_nets] [center $flag] $max_fanout]
if {$reset_net eq ""} {
  utl::error FLW 989 "No net of [lindex [tree_root $reset_reference] 0]'s reset tree has a free load."
}
connect [pin_of $flag RESET_B] $reset_net
utl::info FLW 979 "Flag reset from [$reset_net getName], on the tree of [lindex [tree_root $reset_reference] 0] like response_data\[4\]."

set register_clock [[pin_of $response_register CLK] getNet]
set root [lindex [tree_root $register_clock] 0]
set leaves [lmap net [$block getNets] {expr {[string match clknet_leaf_* [$net getName]] ? $net : [continue]}}]
set leaf [nearest_on_tree $register_clock $leaves [center $flag] $max_fanout]
if {$leaf eq ""} {
  utl::error FLW 980 "No leaf of $root has a free slot."
}
set leaf_sinks [loads $leaf]
connect [pin_of $flag CLK] $leaf
utl::info FLW 981 "Flag clock on [$leaf getName] ($leaf_sinks sinks before, driver [format %.1f [distance_um [center [driver_of $leaf]] [center $flag]]] um away), root $root."

# Scan: the flag goes between two neighbours of one chain, where it adds the least wire. Both
# must be clocked from the same root, and the second must take its scan data straight from the
# first, so that no lockup latch or delay cell lies between them. Synchronizer stages are left
# out, so that no stage gains a load.
set chains {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+) (\S+)$} $line -> chain name]} {
    dict lappend chains $chain $name
  }
}
close $file

set best ""
foreach {chain names} $chains {
  for {set index 1} {$index < [llength $names]} {incr index} {
    set first [$block findInst [string map {\\ ""} [lindex $names [expr {$index - 1}]]]]
    set second [$block findInst [string map {\\ ""} [lindex $names $index]]]
    if {$first eq "NULL" || $second eq "NULL"} {
      utl::error FLW 982 "Chain $chain names [lindex $names $index], which is not in the design."
    }
    if {[regexp {\.stage\d_q} "[$first getName] [$second getName]"]} {
      continue
    }
    set data [[pin_of $second SCD] getNet]
    if {[$data getName] ne [[[pin_of $first Q] getNet] getName]} {
      continue
    }
    if {![same_tree [[pin_of $first CLK] getNet] $register_clock] || ![same_tree [[pin_of $second CLK] getNet] $register_clock]} {
      continue
    }
    set added [expr {[distance_um [center $first] [center $flag]] + [distance_um [center $flag] [center $second]] - [distance_um [center $first] [center $second]]}]
    if {$best eq "" || $added < [lindex $best 0]} {
      set best [list $added $chain $index $first $second]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 983 "No chain has two neighbours on the flag's tree."
}
lassign $best added chain index first second
# The scan enable comes from the tree net nearest to the flag that has a free load.
set enable_reference [[pin_of $second SCE] getNet]
set enable_nets {}
foreach names [dict values $chains] {
  foreach name $names {
    set inst [$block findInst [string map {\\ ""} $name]]
    if {[$inst findITerm SCE] ne "NULL"} {
      dict set enable_nets [[[$inst findITerm SCE] getNet] getName] [[$inst findITerm SCE] getNet]
    }
  }
}
set enable_net [nearest_on_tree $enable_reference [dict values $enable_nets] [center $flag] $max_fanout]
if {$enable_net eq ""} {
  utl::error FLW 990 "No scan enable net has a free load."
}
connect [pin_of $flag SCD] [[pin_of $first Q] getNet]
connect [pin_of $flag SCE] $enable_net
connect [pin_of $second SCD] [dict get $gate_nets flag:Q]
dict set chains $chain [linsert [dict get $chains $chain] $index [$flag getName]]
utl::info FLW 984 "Flag on chain $chain between [$first getName] and [$second getName], [format %.1f $added] um of wire more."

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain names} $chains {
  foreach name $names {
    puts $file "$chain $name"
  }
}
close $file
foreach {chain names} $chains {
  utl::info FLW 985 "Chain $chain: [llength $names] flops."
}

# FANOUT
foreach net [dict values $changed_nets] {
  if {[loads $net] > $max_fanout} {
    utl::error FLW 991 "[$net getName] has [loads $net] loads after the ECO."
  }
}

# USED-SPARE LIST
set file [open $::env(REPORTS_DIR)/spare_used.txt w]
puts $file "instance master pin old_net new_net"
foreach change $changes {
  lassign $change inst pin old new
  if {[string match spare_* $inst]} {
    puts $file "$inst [[[$block findInst $inst] getMaster] getName] $pin $old $new"
  }
}
close $file
set file [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $file "instance pin old_net new_net"
foreach change $changes {
  puts $file [join $change " "]
}
close $file

# ROUTING
# The tie nets keep their wires where they still reach every remaining pin. Every net whose pins
# changed is routed again from new guides.
global_route -start_incremental
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 986 "ECO reroutes [dict size $changed_nets] nets."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
global_connect

set file [open $::env(REPORTS_DIR)/eco_nets.txt w]
dict for {name net} $changed_nets {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($dbu)}]
  }
  puts $file [format "%-40s %8.1f um" $name $length]
}
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
