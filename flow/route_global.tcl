source flow/setup.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
open_stage cts.odb

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {[info exists route_vertical_adjustment]} {
  foreach layer $vertical_layers {
    set_global_routing_layer_adjustment $layer $route_vertical_adjustment
  }
}
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $results/groute_before_repair.rpt
report_worst_slack -min >> $results/groute_before_repair.rpt

# REPAIR ON ROUTED ESTIMATES
# Repair moves and adds cells, so the routes of the nets it touches are redone at the end.
global_route -start_incremental
# Extraction gave slews up to a quarter over the estimate, on the scan_en tree above all, so repair keeps a
# margin and also takes the nets that case analysis holds constant.
repair_design_all_modes -slew_margin 25 -cap_margin 20
repair_timing_keeping_ports -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing_keeping_ports -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/congestion_incremental.rpt

# ANTENNAS
check_antennas -report_file $results/groute_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -format end >> $results/groute_scenes.rpt
}
report_wns > $results/groute_wns.rpt
report_tns > $results/groute_tns.rpt
report_worst_slack -min > $results/groute_hold.rpt
report_checks -path_delay max -group_path_count 5 > $results/groute_paths.rpt
report_design_area > $results/groute_area.rpt

# DATABASE
write_db $results/groute.odb
write_guides $results/groute.guide
