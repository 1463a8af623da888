source flow/setup.tcl
set stage $::env(STAGE)
read_db $results/$stage.odb
file mkdir $results/views

# LAYOUT VIEW
# The channel owns M1 to M6 over its whole area, and the top crosses it on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}

# TIMING VIEW
# The view is written from a copy of the constraints without the port drivers, since the model would
# otherwise count the clock port's driver into every arc.
set source [open $sdc_file]
set text [read $source]
close $source
set copy [open $results/views/$level.$corner_name.view.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $copy
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $results/views/$level.$corner_name.view.sdc
source $platform/setRC.tcl

# PARASITICS
# A routed channel is extracted at this corner; a placed one has only estimates.
if {$stage ne "placed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner_name $results/views/$level.$corner_name.lib
