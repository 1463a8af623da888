source flow/setup.tcl
read_db $results/stitched.odb
read_sdc $sdc_file
source $platform/setRC.tcl

# SETTINGS
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# INCREMENTAL PLACEMENT
# The stitched chains, their port buffers and the lockup latches join the placement. A level may keep the
# placer's repair passes out of it (incremental_netlist_held 1), so that it weights nets by slack but leaves
# the netlist to the repair that follows.
set incremental_options {-incremental -timing_driven}
if {[info exists incremental_netlist_held] && $incremental_netlist_held} {
  lappend incremental_options -keep_resize_below_overflow 0
}
global_placement_restoring_ports {*}$incremental_options -density $place_density

# REPAIR
# Slew and load repair also builds the scan_en tree, which now reaches every flop. Repair leaves a net
# under case analysis as it is, so scan_en is freed from it for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing_keeping_ports -setup

# LEGALIZATION
# Every supply pin, also those of cells added since the grid, must be on its net.
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are on no net"
}
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_wns > $results/placed_wns.rpt
report_tns > $results/placed_tns.rpt
report_worst_slack -min > $results/placed_hold.rpt
report_checks -path_delay max -group_path_count 5 > $results/placed_paths.rpt
report_design_area > $results/placed_area.rpt
report_cell_usage > $results/placed_cells.rpt

# Cells by threshold voltage, taps left out, against the 32% ceiling on SLVT
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match TAPCELL* $master_name] && [regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $results/placed_vt.rpt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report

# DATABASE
write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
