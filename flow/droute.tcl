# Nets named in the router's report of what it left, and the count of its faults.
proc faulty_nets {report_file} {
  set block [ord::get_db_block]
  if {![file exists $report_file]} {
    error "the router wrote no report $report_file"
  }
  set report [open $report_file]
  set text [read $report]
  close $report
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return [list [regexp -all -line {^violation type} $text] $nets]
}

# Detailed route, then up to $rounds rounds that route the faulty nets again from nothing. The router
# stops with a few hundred faults that it takes for fixed, most of them end-of-line spacing between two of
# its own wires, and routing those nets again clears them. Each call's figures go to the summary file.
proc route_with_repair {drc_report summary_file rounds} {
  global signal_layers
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
  lassign [faulty_nets $drc_report] violations nets
  set summary [open $summary_file a]
  puts $summary "first route: $violations violations on [llength $nets] nets"
  for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
    lassign [faulty_nets $drc_report] violations nets
    puts $summary "repair round $round: $violations violations on [llength $nets] nets"
  }
  puts $summary "router_violations $violations"
  close $summary
  return $violations
}
