source flow/setup.tcl
read_db $results/groute.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Nets named in the router's report of what it left.
proc faulty_nets {report_file} {
  global block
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

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/route_drc.rpt -verbose 1
lassign [faulty_nets $results/route_drc.rpt] violations nets
set summary [open $results/route_summary.rpt w]
puts $summary "first route: $violations violations on [llength $nets] nets"

# REPAIR ROUNDS
# The router stops with a few hundred faults that it takes for fixed, most of them end-of-line spacing
# between two of its own wires. Routing the nets named in them again from nothing clears them.
for {set round 1} {$round <= $route_repair_rounds && $violations > 0} {incr round} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/route_drc.rpt -verbose 1
  lassign [faulty_nets $results/route_drc.rpt] violations nets
  puts $summary "repair round $round: $violations violations on [llength $nets] nets"
}
puts $summary "router_violations $violations"
close $summary

# FILL
# Filler cells close every row, so the wells and rails run unbroken to the taps.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE
# The database and the DEF are written before any extraction, which would drop the router's patches.
write_db $results/routed.odb
write_def $results/final.def
write_verilog $results/final.v
