# THE KIT'S CELL LIBRARIES
# The Liberty files of the kit's standard cells at one corner (SS, TT or FF), in the order that every session
# reads them: for each threshold voltage the AO, INVBUF, OA and SIMPLE groups, then the registers. Where the
# kit holds two releases of a library (SIMPLE_RVT_FF: 211120 and 250407), the names are sorted and the older
# one is taken on any machine, as sign-off reads it; glob alone lists them in the folder's order.
proc kit_cell_libraries {platform corner} {
  set libraries {}
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libraries
}

# A session that links a level with each of its blocks' own netlists reads the kit's cells and every SRAM of
# the level and of its blocks at CORNER, from Liberty alone. Returns a dict: blocks, the level's hard blocks
# by its configuration; srams, the SRAM masters of the level and its blocks, sorted once each; and libraries,
# the files read, in order.
proc read_flat_libraries {platform corner level} {
  source flow/$level.cfg.tcl
  set blocks $hard_blocks
  set srams $sram_masters
  foreach block $blocks {
    source flow/$block.cfg.tcl
    lappend srams {*}$sram_masters
  }
  set srams [lsort -unique $srams]
  set libraries [kit_cell_libraries $platform $corner]
  foreach macro $srams {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  foreach library $libraries {
    read_liberty $library
  }
  return [dict create blocks $blocks srams $srams libraries $libraries]
}
