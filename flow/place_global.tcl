source flow/setup.tcl
read_db $results/pdn.odb
read_sdc $sdc_file
source $platform/setRC.tcl

# SETTINGS
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
global_placement_restoring_ports -timing_driven -routability_driven -density $place_density

# REPORTS
estimate_parasitics -placement
report_wns > $results/global_wns.rpt
report_tns > $results/global_tns.rpt

# DATABASE
write_db $results/global.odb
