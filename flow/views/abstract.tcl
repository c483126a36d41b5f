read_db $::env(VIEWS_DB)

# Each layer from Metal1 to TopMetal1 is blocked over the whole die, so the chip routes over the
# block on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)

# PIN SHAPES
set channel [open $::env(VIEWS_PINS) w]
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
      puts $channel [join [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] {*}$corners] \t]
    }
  }
}
close $channel
