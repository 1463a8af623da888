# INTEGRATION TIMING
# Setup and hold of the top read from the hand-off, for scripts/handoff_check.py to set beside sign-off's.
set checks $::env(CHECK_DIR)
source flow/handoff_read.tcl

# SLACK
# Sign-off times the top with each channel as its timing view, so its paths are those that leave or enter a
# channel or never touch one; a path from a channel's register to a register of the same channel is the
# channel's own sign-off's. The top's reading takes the same paths from the flat design: those through a
# channel's pins, and those from the top's own inputs and instances to its own outputs and instances. The
# flat reading of every path stands beside it, and make signoff-flat-timing judges that one.
set boundary {}
foreach block $blocks {
  foreach copy [get_cells -filter "ref_name == $block" *] {
    lappend boundary {*}[get_pins -of_objects $copy]
  }
}
set own_cells [get_cells -filter "ref_name != [join $blocks " && ref_name != "]" *]
if {![llength $boundary] || ![llength $own_cells]} {
  error "no block pins or no cells of the top's own in $level"
}
set own_starts [concat [all_inputs] $own_cells]
set own_ends [concat [all_outputs] $own_cells]

# report_checks prints each path group's worst paths; the reading is the least slack in the report.
proc least_slack {report what} {
  set source [open $report]
  set text [read $source]
  close $source
  set slacks {}
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    lappend slacks $slack
  }
  if {![llength $slacks]} {
    error "no path for $what in $report"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set prefix $checks/$mode.$corner_name
set summary [open $prefix.slack.part w]
puts $summary "# side, reading, least slack in ps"
foreach {side delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance} > $prefix.$side.rpt
  puts $summary "$side flat [least_slack $prefix.$side.rpt "$side in $mode at $corner_name"]"
  report_checks -path_delay $delay -through $boundary -group_path_count 5 -fields {slew capacitance} \
    > $prefix.$side.crossing.rpt
  report_checks -path_delay $delay -from $own_starts -to $own_ends -group_path_count 5 -fields {slew capacitance} \
    > $prefix.$side.own.rpt
  set crossing [least_slack $prefix.$side.crossing.rpt "$side across a block's pins in $mode at $corner_name"]
  set own [least_slack $prefix.$side.own.rpt "$side on the top's own paths in $mode at $corner_name"]
  puts $summary "$side top [expr {min($crossing, $own)}]"
}
close $summary
check_setup -verbose > $prefix.check_setup.rpt

# PARASITICS ANNOTATION
# A driver without parasitics counts as loaded where its net reaches another pin. The full adders' unused
# carry outputs have nets that reach nothing, and no wires.
report_parasitic_annotation -report_unannotated > $prefix.parasitics.rpt
set source [open $prefix.parasitics.rpt]
set section ""
set loaded {}
foreach line [split [read $source] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {[llength $net] && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
}
close $source
set report [open $prefix.parasitics.rpt a]
puts $report "loaded unannotated drivers: [llength $loaded]"
foreach name $loaded {
  puts $report "  $name"
}
close $report
file rename -force $prefix.slack.part $prefix.slack
