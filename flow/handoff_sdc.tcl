source flow/setup.tcl
source flow/scenes.tcl
set checks $::env(CHECK_DIR)
set handoff $::env(HANDOFF_LEVEL_DIR)
set mode $::env(MODE)
set sdc constraints/$level.$mode.sdc
read_db $results/eco.odb

# TYPICAL CORNER VIEWS
set typical_libraries [kit_cell_libraries $platform TT]
foreach block $hard_blocks {
  lappend typical_libraries [file dirname $results]/$block/views/$block.typical.lib
}
foreach library $typical_libraries {
  read_liberty $library
}
foreach macro $sram_masters {
  lappend typical_libraries $platform/lib/NLDM/$macro.lib
}

# SCENES AND PARASITICS
# Integration times every corner with one file, while sign-off chooses a reference pin at each corner. So each
# clock's reference pin is chosen with all three corners loaded, each with the hand-off's parasitics of that
# corner. The constraints are read once, after the parasitics, so that the mean arrivals are those of the
# wired trees.
foreach {scene name libraries} [list SS slow $slow_libraries TT typical $typical_libraries FF fast $fast_libraries] {
  read_spef -name $name $handoff/$level.$name.spef
  define_scene $scene -mode default -liberty $libraries -spef $name
}
set ::clock_tree_built 1
read_sdc $sdc

# MEAN CLOCK ARRIVALS
# One line for each clock that the constraints place budgets against: the clock, its reference pin, and its
# mean arrival at each corner in ps.
set source [open $sdc]
set text [read $source]
close $source
set clocks {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival ([^\]\s]+)\]} $text] {
  lappend clocks $clock
}
set clocks [lsort -unique $clocks]
if {![llength $clocks]} {
  error "$sdc places no budget against a mean clock arrival"
}
set arrivals [open $checks/$level.$mode.arrivals w]
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {![dict exists $words -reference_pin]} {
    error "$clock has no reference pin, so its tree was not seen as built"
  }
  set line [list $clock [get_full_name [dict get $words -reference_pin]]]
  foreach scene {SS TT FF} {
    lappend line $scene [format %.1f [mean_clock_arrival $clock $scene]]
  }
  puts $arrivals [join $line \t]
}
close $arrivals
