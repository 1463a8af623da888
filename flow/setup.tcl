# KIT VIEWS
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/outline.tcl
source flow/$level.cfg.tcl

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

# One corner a session: the slow one (SS) up to placement, others only where a view is written.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_name [dict get {SS slow TT typical FF fast} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $sram_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $hard_blocks {
  read_liberty [file dirname $results]/$block/views/$block.$corner_name.lib
}

# Setup and hold repair with the port buffers held. Left free, repair took some of them out and wired a
# port straight into logic; held for the whole flow, slew repair could not buffer their long nets either.
proc repair_timing_keeping_ports {args} {
  set port_buffers [get_cells -quiet {input* output*}]
  set_dont_touch $port_buffers
  repair_timing {*}$args
  unset_dont_touch $port_buffers
}
