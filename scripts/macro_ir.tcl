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
  set net_name [setting MACRO_IR_NET]
  set volts [setting MACRO_IR_VOLTS]
  set power_file [input_file [setting MACRO_IR_POWER]]
  set out_dir [setting MACRO_IR_DIR]
  file mkdir $out_dir

  read_db [input_file [setting MACRO_IR_ODB]]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "the layout has no net $net_name"
  }

  # SUPPLIES
  foreach supply [$block getNets] {
    switch [$supply getSigType] {
      POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $volts }
      GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
    }
  }

  # INSTANCE POWER
  # The table names instances without the escapes of the database.
  set watts [dict create]
  set channel [open $power_file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      error "$power_file: cannot read the line '$line'"
    }
    dict set watts [lindex $fields 0] [lindex $fields 1]
  }
  close $channel
  if {[dict size $watts] == 0} {
    error "$power_file names no instance"
  }
  set placed 0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
      set total [expr {$total + [dict get $watts $name]}]
      dict unset watts $name
      incr placed
    }
  }
  if {[dict size $watts] > 0} {
    error "[dict size $watts] instances of $power_file are not in the layout, such as [lindex [dict keys $watts] 0]"
  }
  puts [format "instances %d, power %.3f mW" $placed [expr {$total * 1e3}]]

  # SOLVE
  # The net is fed at its block pins, the ten feed pins on the north edge.
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
    -enable_em -em_outfile $out_dir/$net_name.current.csv
} message]} {
  puts "Error: $message"
  exit 2
}
puts "MACRO IR FINISHED $net_name"
