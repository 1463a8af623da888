# ROUTED REPAIR BY THE LAYOUT TOOL
# A hook for flow/eco.tcl: a level whose configuration names this file in routed_repair_hook has its routed
# layout repaired by the layout tool's own routed repair command (repair_routed_timing), which OpenROAD does
# not have. It repairs on its own extraction, places and routes each round, extracts again and takes back a
# round that lost, and ends once setup, hold and the slew and load limits meet or a round changes nothing.
#
# The flow's round loop (flow/eco.tcl) did not converge at the top in r24: six rounds ended between -78 and
# -10 ps: each round's repair read the nets that it changed without their routed wires, and routing them
# then cost 10 to 57 ps. From the same routed database this command reached +15.2 ps of setup and +4.2 ps
# of hold on the flow's extraction in three rounds (runs/r25_routed_repair.rst).
#
# routed_repair SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN: margins in ps, and in percent of each slew and load
# limit. The caller holds the port cells and nets and frees the hold cells around the call.
# routed_violations REPORT: the router counts the violations of the routed layout as it stands, routing
# nothing, and writes them to REPORT in its usual form.
proc routed_repair {setup_margin hold_margin slew_margin} {
  global platform
  repair_routed_timing -rounds 4 -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin]
}

proc routed_violations {report_file} {
  detailed_route -check_only -output_drc $report_file -verbose 0
}
