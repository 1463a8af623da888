source flow/setup.tcl
read_db $results/placed.odb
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
set copy [open $results/views/$level.view.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $results/views/$level.view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner_name $results/views/$level.$corner_name.lib
