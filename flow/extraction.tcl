# ROUTED PARASITICS
# The layout tool's own extraction read 9% more capacitance than sign-off's extractor on the same routed
# channel, which cost its worst path 7 ps and the channel's timing view 12 ps of period (r22). The routed
# database is therefore written as DEF and extracted by OpenROAD's extractor as sign-off does it, and the
# session reads the result back. NAME.def and NAME.spef stay in the results folder.
proc extract_routed {name} {
  global results platform sram_masters hard_blocks
  set lefs {}
  foreach macro $sram_masters {
    lappend lefs $platform/lef/$macro.lef
  }
  foreach block $hard_blocks {
    lappend lefs [file dirname $results]/$block/views/$block.lef
  }
  write_def $results/$name.def
  exec env PLATFORM_DIR=$platform LEFS=[join $lefs] DEF=$results/$name.def SPEF=$results/$name.spef \
    openroad -no_splash -no_init -threads 4 -exit flow/parasitics.tcl > $results/logs/extract_$name.log 2>@1
  read_spef $results/$name.spef
}
