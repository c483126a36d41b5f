# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ECO NETS
# Only the nets that the ECO changed keep their wires in this session, so the picture shows the
# ECO's wiring over the cells. Nothing is written back.
set changed {}
set file [open $::env(PICTURE_CHANGES)]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  foreach name [lrange $line 2 3] {
    if {$name ne "-"} {
      dict set changed [string map {\\ ""} $name] 1
    }
  }
}
close $file
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $changed [string map {\\ ""} [$net getName]]]} {
    incr kept
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets kept $kept of [dict size $changed]"

# VIEW
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE_PNG)
