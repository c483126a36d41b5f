# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The supply grid covers the cells at this scale, so it is drawn only when
# PICTURE_SUPPLY is 1.
set supply [expr {[info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY) == 1}]
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] \
  -display_option [list Nets/Power $supply] \
  -display_option [list Nets/Ground $supply] \
  -display_option {Misc/Instances/Names true} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE_PNG)
