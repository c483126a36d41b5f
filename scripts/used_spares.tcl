# Used spares of an ECO as a dict of instance to master. Every instance must be in the block.
proc read_used_spares {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  if {[string trim [lindex $lines 0]] ne "instance master pin old_net new_net"} {
    error "$path does not begin with the used-spare header"
  }
  set used [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(spare_\S+) (sg13g2_\w+) \w+ \S+ \S+$} [string trim $line] -> name master]} {
      error "$path:$number: not a used-spare line: $line"
    }
    if {[dict exists $used $name] && [dict get $used $name] ne $master} {
      error "$path:$number: $name is listed as [dict get $used $name] and as $master"
    }
    dict set used $name $master
  }
  if {[dict size $used] == 0} {
    error "$path lists no used spare"
  }
  set block [ord::get_db_block]
  dict for {name master} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "used spare $name is not in the layout"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "used spare $name is a [[$inst getMaster] getName], listed as $master"
    }
  }
  return $used
}
