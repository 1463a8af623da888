source flow/setup.tcl
set handoff $::env(HANDOFF_LEVEL_DIR)
set checks $::env(CHECK_DIR)
read_db $results/eco.odb
file mkdir $handoff

# LAYOUT VIEW
# The top uses every layer up to M9 over its whole area, so each layer in use is blocked over the die. Its
# supply pins are the M9 straps, written whole, because the bumps on them belong to the chip.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}

# PARASITICS
# The hand-off's own parasitics of this corner, so that the model agrees with what integration reads.
read_spef $handoff/$level.$corner_name.spef

# TIMING VIEW
# The model is written from a copy of the functional constraints without the port drivers, since it would
# otherwise count the clock port's driver into every arc. The constraints are read after the parasitics, so
# that the port budgets count from the wired tree.
set source [open $sdc_file]
set text [read $source]
close $source
set copy_file $checks/$level.$corner_name.view.sdc
set copy [open $copy_file w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $copy_file
write_timing_model -library_name ${level}_$corner_name $handoff/$level.$corner_name.lib
