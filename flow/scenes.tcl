# FAST CORNER VIEWS
# setup.tcl has read the slow corner. The register files have one typical view, which serves both.
set fast_libraries [kit_cell_libraries $platform FF]
foreach library $fast_libraries {
  read_liberty $library
}
foreach block $hard_blocks {
  lappend fast_libraries [file dirname $results]/$block/views/$block.fast.lib
  read_liberty [lindex $fast_libraries end]
}

set slow_libraries [kit_cell_libraries $platform SS]
foreach block $hard_blocks {
  lappend slow_libraries [file dirname $results]/$block/views/$block.slow.lib
}
foreach macro $sram_masters {
  lappend slow_libraries $platform/lib/NLDM/$macro.lib
  lappend fast_libraries $platform/lib/NLDM/$macro.lib
}

# MODES AND SCENES
# Setup is judged at the slow corner and hold at the fast one, in the functional and the shift mode.
# The shift mode is loaded beside the functional one because the functional constraints hold scan_en
# at 0, and the crossings between the two clock trees only become one clock in shift.
# A level may add a window of skew between its clock pins in shift, which the flow closes and sign-off,
# with both pins in phase, does not read (constraints/LEVEL.shift_window.sdc).
proc read_modes {} {
  global level
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$level.$mode.sdc
  }
  if {[file exists constraints/$level.shift_window.sdc]} {
    read_sdc -mode shift constraints/$level.shift_window.sdc
  }
}

proc define_scenes {} {
  global slow_libraries fast_libraries
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
  }
}

# STAGE SET-UP
# Each stage after placement opens its database with both modes at both corners.
proc open_stage {database} {
  global results platform dont_use_cells signal_layers clock_layers
  read_db $results/$database
  read_modes
  define_scenes
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # The kit estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
  set_wire_rc -clock -layer M5
}
