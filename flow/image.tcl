set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/$level.cfg.tcl

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $hard_blocks {
  read_lef [file dirname $results]/$block/views/$block.lef
}
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "placed"}]
read_def $results/$stage.def

# PICTURE
# The supply straps are taken out of this copy so that the cells and signal wires show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) [file normalize $::env(IMAGE_FILE)]
