# LIBRARIES
# The slow corner comes first because the first library sets the units, and the macros come last.
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# The platform's list bars sg13g2_slgcp_1 too, which stops synthesis adding gates of its own. The
# gates that clock_gate instantiates are kept by set_dont_touch below.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the sign-off comparison
# against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)

# Units are kept apart only to count their cells. Logic is still optimised across their borders.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]

# BUILD
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/usage.txt
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v

# UNIT COUNTS
# Instance names in the flat netlist begin with the unit's instance, and top-level glue counts under
# the top. Macros are counted apart from the standard cells.
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set netlist [open $out/$::env(SYNTH_TOP).v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> master instance]} {
    continue
  }
  set unit $::env(SYNTH_TOP)
  regexp {^([^.]+)\.} $instance -> unit
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set registers($unit) 0
    set macros($unit) 0
  }
  if {$master in $macro_masters} {
    incr macros($unit)
    continue
  }
  incr cells($unit)
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    incr registers($unit)
  }
}
close $netlist

set report [open $out/counts.txt w]
puts $report [format "%-24s %8s %10s %7s" unit cells registers macros]
foreach unit [lsort [array names cells]] {
  puts $report [format "%-24s %8d %10d %7d" $unit $cells($unit) $registers($unit) $macros($unit)]
}
set total_cells 0
set total_registers 0
set total_macros 0
foreach unit [array names cells] {
  incr total_cells $cells($unit)
  incr total_registers $registers($unit)
  incr total_macros $macros($unit)
}
puts $report [format "%-24s %8d %10d %7d" total $total_cells $total_registers $total_macros]
close $report
