# Picture of a saved stage of a level, drawn from its DEF

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$level eq "tva_top"} {
  foreach memory {fakeram7_64x256 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
  }
  read_lef $::env(TILE_VIEWS)/tva_tile.lef
}
read_def build/$level/$::env(STAGE).def

# Cells, blocks and pins: the grid's wires and supply pins are left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] $::env(PICTURE)
